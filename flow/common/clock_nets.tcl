# Clock net helpers shared by the tree stage's scripts

# Find the cell that drives a net
proc cwl_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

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

# A leaf net clocks registers, and more registers than buffers: the tree
# builder hangs a delay buffer on a leaf now and then, and a register on a
# branch net among its buffers.
proc cwl_is_leaf_net {net} {
  set registers 0
  set buffers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      incr buffers
    } elseif {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
      incr registers
    }
  }
  return [expr {$registers > $buffers}]
}

# The net at the top of a buffer's chain of buffers: the clock port's net
# for the register tree, a clock gate's output for a gated tree
proc cwl_tree_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [cwl_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set inst $driver
  }
}
