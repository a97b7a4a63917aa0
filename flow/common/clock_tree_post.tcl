# Clock tree completion and timing repair

source $::env(CWL_FLOW)/common/clock_nets.tcl

# Find the leaf buffer of the ungated register tree nearest a point
proc cwl_nearest_leaf {x y} {
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![cwl_is_leaf_net [$output getNet]] || ![cwl_on_root_tree $inst]} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Move registers that the tree builder hung on a branch net of the register
# tree to the nearest leaf. A branch net runs a hundred um or more to the
# leaf buffers below it: in one build a register on such a net saw 138 ps of
# clock slew at TT, against sign-off's limit of 60.
set block [ord::get_db_block]
set branch_pins {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![cwl_on_root_tree $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [cwl_is_leaf_net $net]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      lappend branch_pins $load
    }
  }
}
foreach pin $branch_pins {
  set register [$pin getInst]
  set old_net [$pin getNet]
  lassign [$register getLocation] x y
  set leaf [cwl_nearest_leaf $x $y]
  if {$leaf eq "NULL"} {
    error "no leaf of the register tree for [$register getName]"
  }
  $pin disconnect
  $pin connect [[$leaf findITerm Y] getNet]
  puts "Moved [$register getName] from branch net [$old_net getName] to [$leaf getName]"
}
puts "[llength $branch_pins] registers moved off branch nets"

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
