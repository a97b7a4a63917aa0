# Placed top timing in one sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the mode in CWL_MODE from the committed constraints
set mode $::env(CWL_MODE)
read_sdc $::env(CWL_SDC)
estimate_parasitics -placement
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set line [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode [expr {min(0, $setup)}] $tns $hold]
puts $line
set summary [open $::env(REPORTS_DIR)/3_place_$mode.txt w]
puts $summary $line
close $summary
set paths $::env(REPORTS_DIR)/3_place_$mode.rpt
report_checks -path_delay max -scenes WC -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $paths
puts "Paths in $paths"
