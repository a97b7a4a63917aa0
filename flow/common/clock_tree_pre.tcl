# Clock tree preparation

# Take the macros' clock pins off the clock nets, so that the tree builder
# does not give them a macro tree of their own, clocked apart from the
# flops. They go back on the register tree's leaves once it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set ::cwl_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] in $clock_nets} {
      lappend ::cwl_macro_clock_pins $pin
      $pin disconnect
    }
  }
}
puts "Took [llength $::cwl_macro_clock_pins] macro clock pins off the clock"

# Give distant groups of a clock gate's flops a gate of their own, before
# the tree builder lays out the gated trees
source $::env(CWL_FLOW)/common/clock_gates.tcl
cwl_split_clock_gates
