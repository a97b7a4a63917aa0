# Clock tree completion and timing repair

# Find the leaf buffer of the register tree nearest a point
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
      if {!$leaf} {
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

# Clock each macro from a buffer of its own beside its clock pins, a sibling
# of the nearest leaf buffer. Hung on a leaf net itself, a macro's pins and
# the wire to them slowed that leaf's registers and broke the clock slew
# limit.
set block [ord::get_db_block]
set macro_pins {}
foreach pin $::cwl_macro_clock_pins {
  dict lappend macro_pins [[$pin getInst] getName] $pin
}
dict for {name pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set leaf [cwl_nearest_leaf $x $y]
  set parent [[$leaf findITerm A] getNet]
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
  puts "Clocked $name from [$parent getName] beside [$leaf getName]"
}

source $::env(CWL_FLOW)/common/clock_tree_repair.tcl
