# Lane constraints

# Select the mode. Sign-off names func or scan; the flow times func with
# scan_en left free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(CWL_MODE)]} {
  set mode $::env(CWL_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "scan"} {
  set period 10000
} else {
  set period 888
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low, since only scan shift raises it.
  set_case_analysis 0 [get_ports scan_en]
}

# Scan mode leaves scan_en free under its port budget. The timer passes no
# clock edge through a clock gate whose test enable is held at 1, so a held
# scan_en would leave the gated registers and scan_en's own paths untimed.

# Loads and drivers
set_load 10 [all_outputs]
if {![info exists ::env(CWL_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port delays
if {$mode eq "scan"} {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Budget revision 1 (doc/budgets.rst), from the far copy of the flat run
  set_input_delay {*}$outside -max 480 [get_ports {ret_valid ret_data[*]}]
  set_input_delay {*}$outside -max 210 [get_ports row_credit]
  set_input_delay {*}$outside -max 405 [get_ports rst_n]
  set_input_delay {*}$outside -max 563 [get_ports {scan_in[*]}]

  # Leave scan_en a whole cycle to spread, since it changes only ahead of
  # scan shift, whose budget the scan mode holds it to.
  set_input_delay {*}$outside -max 0 [get_ports scan_en]

  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 175 [get_ports row_valid]
  set_output_delay {*}$outside -max 155 [get_ports {row_data[*]}]
  set_output_delay {*}$outside -max 563 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10%, since they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
