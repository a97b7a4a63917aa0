# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the signed-off database with its parasitics at every corner
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the project's constraints with the tree built, so that the port
# delays count from the mean register clock arrival
set mode $::env(CWL_MODE)
set name $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(CWL_SDC)

# Write the mode's constraints as plain SDC
set folder $::env(HANDOFF_DIR)
set sdc $folder/${name}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.tmp
set written [open $sdc.tmp]
set body [read $written]
close $written
file delete $sdc.tmp
set output [open $sdc w]
puts $output "# $name constraints, mode $mode"
puts $output "# Written by scripts/handoff_sdc.tcl from 6_final.odb and 6_final.spef. Port delays"
puts $output "# count from the clock pin named by -reference_pin, the register nearest the mean clock arrival."
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output
puts "handoff: wrote $sdc"

# Record what the project's constraints resolved to, for the check to
# compare with a session that reads only the written file
set figures [open $folder/${name}_$mode.resolved w]
puts $figures "mode\t$mode"
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  puts $figures "reference_pin\t$clock\t$pin"
}
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  puts $figures "mean_arrival_ps\t$corner\t[format %.2f $mean]"
  puts "handoff: $mode $corner mean clock arrival [format %.2f $mean] ps"
  dict set means $corner $mean
}

# Record how far the reference register's clock lies from the mean, since
# it is chosen with every corner loaded and sign-off chooses one a corner
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock pin
  set vertex [lindex [$::clock_arrival::chosen($chosen) vertices] 0]
  dict for {corner seconds} [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock] {
    set offset [expr {$seconds * 1e12 - [dict get $means $corner]}]
    puts $figures "reference_offset_ps\t$corner\t[format %.2f $offset]"
    puts "handoff: $mode $corner reference $pin [format %+.2f $offset] ps from the mean"
  }
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts $figures "worst_slack_ps\t$corner\t$side\t[format %.2f $worst]"
    puts $figures "tns_ps\t$corner\t$side\t[format %.2f $total]"
    puts "handoff: $mode $corner $side worst slack [format %.2f $worst] ps, TNS [format %.2f $total] ps"
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.2f $slack]
    } else {
      set slack none
    }
    puts $figures "port_slack_ps\t[get_full_name $port]\t$side\t$slack"
  }
}
close $figures
puts "handoff: resolved figures in $folder/${name}_$mode.resolved"
