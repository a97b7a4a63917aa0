# Lane constraints with two faults
current_design cwl_lane
create_clock -name clk -period 888.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]

# Misspelt return valid
set_input_delay 563.0000 -clock [get_clocks {clk}] -max [get_ports {ret_vaild ret_data[*] row_credit rst_n scan_in[*]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {ret_vaild ret_data[*] row_credit rst_n scan_in[*]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] [get_ports {scan_en}]

# Rows left without output delays
set_output_delay 563.0000 -clock [get_clocks {clk}] -max [get_ports {scan_out[*]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {scan_out[*]}]
set_load -pin_load 10.0000 [all_outputs]
