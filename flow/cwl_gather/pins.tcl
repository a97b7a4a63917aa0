# Gather partition pins

source $::env(CWL_FLOW)/common/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set middle [expr {[[$block getDieArea] yMax] / double($dbu) / 2}]

# Query and fill ports on the west edge, centred on mid-height
set west_pins [concat query_valid query_ready [cwl_bits query_data 96] \
  fill_valid fill_ready [cwl_bits fill_addr 11] [cwl_bits fill_data 128] [cwl_bits scan_in 8]]
set step 0.192
cwl_place_pins west M4 [expr {$middle + $step * [llength $west_pins] / 2}] -$step $west_pins

# Forwarded queries, requests and returns on the east edge, centred on
# mid-height three tracks apart
set east_pins [concat rst_n scan_en fwd_query_valid fwd_query_credit [cwl_bits fwd_query_data 96] \
  req_valid req_credit [cwl_bits req_data 120]]
foreach level {0 1 2 3} {
  set east_pins [concat $east_pins ret${level}_valid [cwl_bits ret${level}_data 103]]
}
set east_pins [concat $east_pins [cwl_bits scan_out 8]]
set step 0.144
cwl_place_pins east M4 [expr {$middle + $step * [llength $east_pins] / 2}] -$step $east_pins

# Clock on the north edge, toward the clock root east of the partition
cwl_place_pins north M5 [expr {0.75 * $right}] 0 clk
