# Clock tree completion and timing repair

# Hang each macro clock pin on the nearest leaf net of the register tree
proc cwl_nearest_leaf {pin} {
  lassign [$pin getAvgXY] found x y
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
      set net [$output getNet]
      set leaf 0
      foreach load [$net getITerms] {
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
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach pin $::cwl_macro_clock_pins {
  set leaf [cwl_nearest_leaf $pin]
  $pin connect $leaf
  puts "Clocked [[$pin getInst] getName] from [$leaf getName]"
}

source $::env(CWL_FLOW)/common/clock_tree_repair.tcl
