# Placement report: timing, area, utilization and cell mix

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_paths.rpt

# Slack over both corners in picoseconds, and the worst setup paths at the
# slow one
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
check_setup -verbose >> $report

# Cells by kind; logic cells leave out buffers, delay cells, ties and taps
set block [ord::get_db_block]
set cells 0
set logic 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  }
  if {![regexp {^(BUF|HB|TIE)} $name]} {
    incr logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

# Summary lines, one figure each
set summary [list \
  wns_ps [format %.1f [expr {min(0, $setup)}]] \
  worst_setup_slack_ps [format %.1f $setup] \
  tns_ps [format %.1f $tns] \
  hold_ps [format %.1f $hold] \
  cells $cells \
  logic_cells $logic \
  scan_flops $flops \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
set output [open $::env(REPORTS_DIR)/3_place_summary.txt w]
foreach {key value} $summary {
  puts "$key $value"
  puts $output "$key $value"
}
close $output
puts "Paths in $report"
