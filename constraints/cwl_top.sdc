# Top level constraints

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port delays
set scan_share [expr {0.4 * $period}]
set data_inputs [get_ports {query_valid query_data[*] fill_valid fill_addr[*] fill_data[*] window_ready}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
if {$mode eq "scan"} {
  set_input_delay {*}$outside -max $scan_share $data_inputs
  set_input_delay {*}$outside -max $scan_share $scan_inputs
  set_output_delay {*}$outside -max $scan_share [all_outputs]
} else {
  set_input_delay {*}$outside -max 355 [get_ports {query_valid query_data[*]}]
  set_input_delay {*}$outside -max 445 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
  set_input_delay {*}$outside -max 490 [get_ports window_ready]
  set_input_delay {*}$outside -max $scan_share $scan_inputs
  if {$mode eq "flow"} {
    # Leave scan_en a whole cycle to spread, since it changes only ahead of
    # scan shift, whose budget the scan mode holds it to.
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
  }
  set_output_delay {*}$outside -max 400 [get_ports {query_ready fill_ready window_valid window_data[*]}]
  set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Flat timing counts the port budgets from the register nearest the whole
# engine's mean clock arrival, which lies up to 23 ps before the top's own
# mean at FF. The flow repairs scan_en against an input 30 ps early to cover
# that, beside its hold margin.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min -30 [get_ports scan_en]
}
set_output_delay {*}$outside -min 0 [all_outputs]

# The lanes' timing views hold one delay an arc, from the late paths, so
# the top's hold repair read the lanes' outputs late: flat timing's early
# path from a lane's clock pin to row_data[17] took 143.4 ps at FF, where the
# fast view gives 170.0 ps (0.843 of it), and the window merge input
# registers missed hold in flat timing by up to 6.8 ps after the flow had
# repaired them (runs/top_merge_hold.rst). In the flow's mode the lanes'
# arcs count early at 0.84 of their value. The line stands unindented, since
# every stage after the tree applies the SDC's derate lines again
# (flow/common/stage_setup.tcl).
if {$mode eq "flow"} {
set_timing_derate -early -cell_delay 0.84 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
}

# Bound the asynchronous reset into the synchronizer's first stage, with no
# hold check, since the synchronizer resolves any arrival.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 400
set_false_path -hold -from [get_ports rst_n]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
