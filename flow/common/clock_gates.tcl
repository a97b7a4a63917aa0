# Clock gate splitting

# Group points that lie within limit of each other, directly or through
# other points, largest group first
proc cwl_near_groups {points limit} {
  set left {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    lappend left $index
  }
  set groups {}
  while {[llength $left] > 0} {
    set group [lrange $left 0 0]
    set left [lrange $left 1 end]
    for {set next 0} {$next < [llength $group]} {incr next} {
      lassign [lindex $points [lindex $group $next]] x y
      set far {}
      foreach index $left {
        lassign [lindex $points $index] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $limit} {
          lappend group $index
        } else {
          lappend far $index
        }
      }
      set left $far
    }
    lappend groups $group
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

# Split every clock gate whose loads fall into groups more than distance um
# apart, giving each group after the largest a gate of its own on the same
# clock, enable and test nets, placed amid its loads. The tree builder lays
# a gated tree over the bounding box of all its sinks, so a few flops far
# from the rest (a FIFO entry's address bits beside the bank logic) stretch
# the tree and leave its leaf buffers far from their flops.
proc cwl_split_clock_gates {{distance 20}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Collect the loads and their places
    set loads {}
    set points {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      lappend loads $load
      lappend points [list $x $y]
    }
    set groups [cwl_near_groups $points [expr {$distance * $dbu}]]

    # Move each smaller group to a copy of the gate
    set number 0
    foreach members [lrange $groups 1 end] {
      incr number
      set name "[$gate getName]_group$number"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        if {$input ne "NULL"} {
          [$copy findITerm $pin] connect $input
        }
      }
      set clock [odb::dbNet_create $block "[$net getName]_group$number"]
      $clock setSigType [$net getSigType]
      [$copy findITerm GCLK] connect $clock
      set x 0
      set y 0
      foreach member $members {
        set load [lindex $loads $member]
        $load disconnect
        $load connect $clock
        set x [expr {$x + [lindex $points $member 0]}]
        set y [expr {$y + [lindex $points $member 1]}]
      }
      set x [expr {round($x / [llength $members])}]
      set y [expr {round($y / [llength $members])}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "Split %s: %d of %d loads to %s at (%.1f, %.1f)" [$gate getName] \
        [llength $members] [llength $loads] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr split
    }
  }
  puts "Added $split clock gates"
}
