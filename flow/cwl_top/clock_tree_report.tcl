# Clock tree and hold buffer report

proc cwl_sequential {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *DF* $name] || [string match ICG* $name]}
}

# Find the port registers: those that a port other than the clock, reset
# and scan inputs reaches through logic
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk rst_n scan_en} || [string match scan_in* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set todo [list [$bterm getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal] == $forward} {
        continue
      }
      if {[cwl_sequential $inst]} {
        dict set port_registers $inst 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend todo $other_net
        }
      }
    }
  }
}

# Report the spread of the registers' clock arrival and the port registers'
# offset from the mean at both corners, with estimated parasitics
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {WC BC} {
  set values {}
  set worst 0
  set worst_name ""
  dict for {pin corners} $latencies {
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set over 0
  set count 0
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_registers $inst]} {
      continue
    }
    incr count
    set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [$inst getName]
    }
  }
  puts "Register clock arrival at $corner: [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps, mean [format %.1f $mean] ps"
  puts "Port registers at $corner: $count, farthest from the mean by [format %+.1f $worst] ps ($worst_name)"
}

# Count the hold buffers by the paths they serve. A chain of hold buffers
# is followed back to its driver and forward to its loads.
proc cwl_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc cwl_hold_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [cwl_driver $net]
    if {$driver eq "NULL" || ![cwl_hold_buffer $driver]} {
      return $driver
    }
    set inst $driver
  }
}

proc cwl_hold_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[cwl_hold_buffer $load] || [string match {INV*} [[$load getMaster] getName]]} {
      lappend loads {*}[cwl_hold_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cwl_hold_group {source loads} {
  foreach load $loads {
    if {$load eq "port"} {
      continue
    }
    set pin [[$load getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      return "scan shift"
    }
  }
  foreach end [concat [list $source] $loads] {
    if {$end in {port NULL}} {
      continue
    }
    set inst [expr {[string match *dbITerm* $end] ? [$end getInst] : $end}]
    if {[string match u_reset_sync.* [$inst getName]]} {
      return "reset synchronizer"
    }
  }
  foreach load $loads {
    if {$load ne "port" && [[[$load getInst] getMaster] isBlock]} {
      return "into partitions"
    }
  }
  if {$source ne "port" && $source ne "NULL" && [[$source getMaster] isBlock]} {
    return "from partitions"
  }
  if {$source eq "port" || "port" in $loads} {
    return "ports"
  }
  return "top's own paths"
}

set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![cwl_hold_buffer $inst]} {
    continue
  }
  incr total
  dict incr groups [cwl_hold_group [cwl_hold_source $inst] [cwl_hold_loads $inst]]
}
puts "Hold buffers: $total of [llength [$block getInsts]] instances"
dict for {group count} $groups {
  puts "Hold buffers, $group: $count"
}
