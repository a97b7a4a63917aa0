# Port registers clocked far from the mean: move each to a nearby leaf
#
# Sign-off holds every port register's clock arrival to within a limit of
# the registers' mean at each corner (port skew). The tree builder drives
# some leaf buffers over long last-level wires, and the registers on such a
# leaf arrive late at SS. A port register whose estimated arrival at the
# slow corner (WC) is more than CWL_PORT_CLOCK_LIMIT ps from the mean moves
# to the leaf buffer within CWL_PORT_CLOCK_RADIUS um whose registers arrive
# nearest to the mean plus CWL_PORT_CLOCK_KEEP ps on the register's own side.
# Keeping part of the offset keeps part of the time that it gave the paths
# through the register: a routed trial that moved every port register more
# than 20 ps off to the mean missed setup by 7 ps on SRAM read paths into
# return registers that had been late.
#
# Sourced by flow/common/clock_tree_post.tcl once the macros hang on the
# tree and before timing repair; it reads no constraints of its own, so the
# repair's port delays count from the tree as moved.

source $::env(CWL_FLOW)/common/clock_nets.tcl

proc cwl_port_clock_fail {text} {
  error "port_clocks: $text"
}

# Each register clock pin's latency at WC in ps, midway between early and
# late, from the tree as built, with clock wires estimated as the flow does
proc cwl_register_latencies {} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    cwl_port_clock_fail "no register is clocked by clk"
  }
  set times [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners WC]} {
      cwl_port_clock_fail "no WC latency at [sta::get_full_name $pin]"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      cwl_port_clock_fail "register [sta::get_full_name [$pin instance]] is not in the database"
    }
    dict set times $inst [expr {[dict get $corners WC] * 1e12}]
  }
  return $times
}

# Registers on port paths: through buffers and inverters from an input to a
# D pin, and from an output back to a register through at most one other
# cell, the output mux (as scripts/port_register_clocks.tcl reports them)
proc cwl_is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc cwl_is_register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc cwl_port_walk {net direction others} {
  global cwl_port_registers
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "down" && [$iterm isInputSignal]} {
      if {[cwl_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set cwl_port_registers $inst 1
        }
      } elseif {[cwl_is_buffer $inst]} {
        cwl_port_walk [[$inst findITerm Y] getNet] down $others
      }
    } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
      if {[cwl_is_register $inst]} {
        dict set cwl_port_registers $inst 1
        continue
      }
      set left [expr {[cwl_is_buffer $inst] ? $others : $others - 1}]
      if {$left < 0} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          cwl_port_walk [$input getNet] up $left
        }
      }
    }
  }
}

proc cwl_move_port_registers {} {
  global cwl_port_registers
  set limit $::env(CWL_PORT_CLOCK_LIMIT)
  set keep $::env(CWL_PORT_CLOCK_KEEP)
  set block [ord::get_db_block]
  set radius [$block micronsToDbu $::env(CWL_PORT_CLOCK_RADIUS)]

  set times [cwl_register_latencies]
  set load_count [dict create]
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set cwl_port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      cwl_port_walk $net down 0
    } else {
      cwl_port_walk $net up 1
    }
  }
  if {![dict size $cwl_port_registers]} {
    cwl_port_clock_fail "no port register found"
  }

  # Leaf nets, each with its tree's root net (the clock port's net, or a
  # clock gate's output), its register count and its registers' mean offset.
  # A register moves only among the leaves of its own tree, so that a gated
  # register stays behind its gate.
  set leaves {}
  set capacity 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![cwl_is_leaf_net $net]} {
      continue
    }
    set offsets {}
    set registers 0
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if {[[$load getMTerm] getName] eq "CLK" && [cwl_is_register $sink]} {
        incr registers
        if {[dict exists $times $sink]} {
          lappend offsets [expr {[dict get $times $sink] - $mean}]
        }
      }
    }
    set capacity [expr {max($capacity, $registers)}]
    if {[llength $offsets]} {
      dict set load_count $inst $registers
      lappend leaves [list $inst $net [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [cwl_tree_root $inst]]
    }
  }

  set moved 0
  set worst 0
  dict for {register unused} $cwl_port_registers {
    if {![dict exists $times $register]} {
      continue
    }
    set offset [expr {[dict get $times $register] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $limit} {
      continue
    }
    set clock_pin [$register findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_driver [cwl_driver $old_net]
    if {$old_driver eq "NULL" || ![string match clkbuf* [$old_driver getName]]} {
      puts [format "port_clocks: %s %+.1f ps, left on its unbuilt branch" [$register getName] $offset]
      continue
    }
    set root [cwl_tree_root $old_driver]
    set target [expr {$offset > 0 ? $keep : -$keep}]
    lassign [$register getLocation] x y
    set best "NULL"
    foreach leaf $leaves {
      lassign $leaf inst net leaf_offset leaf_root
      lassign [$inst getLocation] lx ly
      if {$leaf_root ne $root || $inst eq $old_driver || abs($lx - $x) + abs($ly - $y) > $radius} {
        continue
      }
      # No leaf grows beyond the largest that the tree builder made: one
      # that took 70 registers in a build slowed to 138 ps of slew at TT
      if {[dict get $load_count $inst] >= $capacity} {
        continue
      }
      set score [expr {abs($leaf_offset - $target)}]
      if {$best eq "NULL" || $score < $best_score} {
        set best $leaf
        set best_score $score
      }
    }
    if {$best eq "NULL"} {
      puts [format "port_clocks: %s %+.1f ps, no leaf within reach" [$register getName] $offset]
      continue
    }
    lassign $best inst net leaf_offset leaf_root
    if {abs($leaf_offset - $target) >= abs($offset - $target) - 5.0} {
      puts [format "port_clocks: %s %+.1f ps, no leaf within reach is nearer the aim" [$register getName] $offset]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    dict incr load_count $inst
    if {[dict exists $load_count $old_driver]} {
      dict incr load_count $old_driver -1
    }
    incr moved
    puts [format "port_clocks: %s %+.1f ps, moved from %s to %s (its registers %+.1f ps)" \
      [$register getName] $offset [$old_driver getName] [$inst getName] $leaf_offset]
  }
  puts [format "port_clocks: %d port registers of %d, worst %.1f ps from the mean of %.1f ps at WC; %d moved beyond %s ps, at most %d registers a leaf" \
    [dict size $cwl_port_registers] [dict size $times] $worst $mean $moved $limit $capacity]
}

foreach name {CWL_PORT_CLOCK_LIMIT CWL_PORT_CLOCK_KEEP CWL_PORT_CLOCK_RADIUS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    cwl_port_clock_fail "$name is not a number"
  }
}
source /opt/signoff/sdc.tcl
cwl_move_port_registers
