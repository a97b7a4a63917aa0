# Clock tree completion and timing repair

# Follow a buffer's input up through buffers to the clock port. A leaf of a
# gated tree is not on it, and a memory clocked there would be gated too.
proc cwl_on_root_tree {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Find the leaf buffer of the ungated register tree nearest a point
proc cwl_nearest_leaf {x y} {
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set leaf 0
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf || ![cwl_on_root_tree $inst]} {
        continue
      }
      set location [$inst getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the cell that drives a net
proc cwl_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Clock each macro from a buffer of its own beside its clock pins, a sibling
# of the nearest leaf buffer. Hung on a leaf net itself, a macro's pins and
# the wire to them slowed that leaf's registers and broke the clock slew
# limit. CWL_MACRO_CLOCK_LEVEL moves the buffer that many levels up the tree,
# so that the macros are clocked ahead of the registers.
set block [ord::get_db_block]
set macro_pins {}
foreach pin $::cwl_macro_clock_pins {
  dict lappend macro_pins [[$pin getInst] getName] $pin
}
dict for {name pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set leaf [cwl_nearest_leaf $x $y]
  if {$leaf eq "NULL"} {
    error "no leaf of the ungated register tree for $name"
  }
  set parent [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $::env(CWL_MACRO_CLOCK_LEVEL)} {incr level} {
    set branch [cwl_driver $parent]
    if {$branch eq "NULL" || ![string match BUF* [[$branch getMaster] getName]]} {
      error "no buffer $level levels above [$leaf getName] for $name"
    }
    set parent [[$branch findITerm A] getNet]
  }
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts "Clocked $name from [$parent getName], $::env(CWL_MACRO_CLOCK_LEVEL) levels above [$leaf getName]"
}

# Move port registers clocked far from the mean to nearby leaves, where a
# level sets a limit (flow/common/port_clocks.tcl)
if {$::env(CWL_PORT_CLOCK_LIMIT) ne ""} {
  source $::env(CWL_FLOW)/common/port_clocks.tcl
}

source $::env(CWL_FLOW)/common/clock_tree_repair.tcl
