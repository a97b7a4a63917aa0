# Slew ECO on the routed database: split nets whose extracted slew nears the limit
#
# The flow repairs slew on estimated wires, before detailed routing. In the
# sign-off build of 53cc4fe the gather's net8180, one BUFx10 driving the
# select pins of 60 AOI21 cells of bank 2's read mux, routed at 340 ps of
# slew at FF against the library's 320 ps, on 19 pins; the estimate at
# global routing had been under the repair's margin. Its wire sets the slew:
# a BUFx16f in place of the BUFx10 still gave 331 ps
# (runs/gather_route_slew.rst).
#
# Where a level sets CWL_ECO_SLEW_TARGET (ps, under the library's limit of
# 320 ps), this step reads the routed and filled database with the
# extraction of the first ECO step, finds every signal net with a load pin
# over the target at WC or BC, and gives the half of its loads that
# lie furthest from the driver a buffer of their own at their centre. It
# then legalizes, routes the changed nets again (global routing
# incrementally, then detailed routing), fills and writes 5_3_slew.odb, which
# the later ECO steps read in place of 5_3_fillcell.odb. With no net over the
# target, or no target, it writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl

proc slew_fail {text} {
  error "route_slew: $text"
}

set output $::env(RESULTS_DIR)/5_3_slew.odb
file delete $output
if {![info exists ::env(CWL_ECO_SLEW_TARGET)] || $::env(CWL_ECO_SLEW_TARGET) eq ""} {
  puts "route_slew: no CWL_ECO_SLEW_TARGET for this level, nothing to do"
  exit
}
set target $::env(CWL_ECO_SLEW_TARGET)
if {![string is double -strict $target] || $target <= 0} {
  slew_fail "CWL_ECO_SLEW_TARGET is $target, not a slew in ps"
}
foreach name {CWL_ECO_SLEW_BUFFER FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    slew_fail "$name is not set"
  }
}
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file exists $spef]} {
  slew_fail "no extraction in $spef"
}

load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
  if {[sta::find_scene $corner] eq "NULL"} {
    slew_fail "corner $corner is not loaded (CORNERS is $::env(CORNERS))"
  }
  read_spef -corner $corner $spef
}
set buffer_cell [lindex [get_lib_cells */$::env(CWL_ECO_SLEW_BUFFER)] 0]
if {$buffer_cell eq ""} {
  slew_fail "no cell $::env(CWL_ECO_SLEW_BUFFER)"
}

# Load pins over the target, by their net. The target tightens every pin's
# limit for this session (set_max_transition, in ps), and the timer lists
# the pins over it at each corner.
set block [ord::get_db_block]
set_max_transition $target [current_design]
set nets [dict create]
foreach corner {WC BC} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene $corner
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      slew_fail "unparsed line in the slew report at $corner: $line"
    }
    # A port's slew follows the load that the constraints put on it, which
    # stands for the top's wire; the top's own checks judge that
    if {[llength [get_ports -quiet $name]]} {
      puts [format "route_slew: port %s %s ps at %s, left to the top" $name $slew $corner]
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set dbnet [$block findNet [get_full_name $net]]
    if {$dbnet eq "NULL"} {
      slew_fail "no net for $name"
    }
    if {[$dbnet getSigType] ne "SIGNAL"} {
      slew_fail "$name is over $target ps on the [$dbnet getSigType] net [$dbnet getName]"
    }
    dict set nets [$dbnet getName] $dbnet
    puts [format "route_slew: %s %s ps at %s, net %s" $name $slew $corner [$dbnet getName]]
  }
}
puts "route_slew: [dict size $nets] nets over $target ps"
if {![dict size $nets]} {
  exit
}

# Split each net: the far half of its loads gets a buffer at their centre
remove_fillers
global_route -start_incremental
set count 0
set new_nets {}
dict for {name net} $nets {
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    slew_fail "net $name has a port or no driving cell; split it by hand"
  }
  if {[llength $loads] < 2} {
    slew_fail "net $name has [llength $loads] load, which a split cannot help"
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    lassign $entry distance load x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  incr count
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins \
    -location [list $cx $cy] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  # The new net is the one that the far loads now sit on, whatever suffix
  # the command gave its name
  set new_net [[lindex [lindex $far 0] 1] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq $name} {
    slew_fail "the far loads of $name did not move to a new net"
  }
  lappend new_nets $new_net
  puts [format "route_slew: %s, %d loads; %d far ones on %s behind a %s at (%.1f, %.1f) um" \
    $name [llength $loads] [llength $far] [$new_net getName] $::env(CWL_ECO_SLEW_BUFFER) $cx $cy]
}

# Legalize, reconnect supplies, and route the changed nets again. Nets of
# cells that legalization moved lose their wires too.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
global_connect
set changed [dict create]
dict for {name net} $nets {
  dict set changed $name $net
}
foreach net $new_nets {
  dict set changed [$net getName] $net
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_slew: $moved cells moved in legalization; [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  slew_fail "detailed routing left $violations violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output
puts "route_slew: wrote $output"
