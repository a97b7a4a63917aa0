# Lane pins

source $::env(CWL_FLOW)/common/pins.tcl

# Returns on the west edge and rows on the east edge, from the north end down
set west_pins [concat rst_n scan_en [cwl_bits scan_in 8] ret_valid [cwl_bits ret_data 103]]
set east_pins [concat row_credit row_valid [cwl_bits row_data 115] [cwl_bits scan_out 8]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
cwl_place_pins west M4 [expr {$top - 2.0}] -0.192 $west_pins
cwl_place_pins east M4 [expr {$top - 2.0}] -0.192 $east_pins

# Clock in the middle of the north edge
set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
cwl_place_pins north M5 [expr {$right / 2}] 0 clk
