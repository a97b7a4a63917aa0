# Clock slew per clock gate at the typical corner

proc fail {text} {
  puts "clock_slew: FAIL $text"
  exit 1
}

foreach name {SLEW_DB SLEW_SDC SLEW_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 60}]

# Read the typical libraries of every Vt, then the macros' own
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Take extracted parasitics where there are some, else estimate them as the
# flow does, with clock wires on M5
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated"
}
puts "clock_slew: $::env(SLEW_DB), $parasitics parasitics, TT"

# Find the clock gate above a clock pin, through buffers and inverters
proc gate_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "(undriven)"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$driver getName] $master"
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return "(through $master)"
    }
    set net "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return "(ungated)"
}

# Gather the worst slew and the pins over the limit of every gate's registers
set worst [dict create]
set over [dict create]
set pins [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  set gate [gate_of $iterm]
  dict incr pins $gate
  dict incr over $gate [expr {$slew > $limit}]
  if {![dict exists $worst $gate] || $slew > [dict get $worst $gate]} {
    dict set worst $gate $slew
  }
  incr count
}
if {$count == 0} {
  fail "no register clock pin"
}

set total 0
set highest 0
foreach gate [lsort [dict keys $pins]] {
  puts [format "%-72s %5d pins  worst %5.1f ps  %3d over" $gate [dict get $pins $gate] [dict get $worst $gate] [dict get $over $gate]]
  incr total [dict get $over $gate]
  set highest [expr {max($highest, [dict get $worst $gate])}]
}
puts [format "clock_slew: worst %.1f ps, %d of %d pins over %s ps" $highest $total $count $limit]
