# Partition clock branches

# Each partition's clock pin is fed from the clock port by a branch of its
# own, delayed so that the partition's registers, which sit behind their
# own tree's insertion delay, see the clock when the top's registers do.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]
set branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Measure the top's own registers on the built tree
set ::clock_tree_built 1
source $::env(CWL_SDC)
estimate_parasitics -placement
set top_arrival [mean_clock_arrival clk WC]
puts "Top registers: mean clock arrival [format %.1f $top_arrival] ps at WC"

proc cwl_partition_latency {master} {
  set views [expr {$master eq "cwl_gather" ? $::env(CWL_GATHER_VIEWS) : $::env(CWL_LANE_VIEWS)}]
  set file [open $views/${master}_WC.latency]
  set latency [string trim [read $file]]
  close $file
  return $latency
}

proc cwl_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $arrivals clk WC]]
}

proc cwl_add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "A"} {
      $iterm connect $input
    } elseif {$mterm eq "Y"} {
      $iterm connect $output
    }
  }
  return $inst
}

# Find the clock gate above a register's clock pin, or "root" for the
# ungated tree
proc cwl_clock_gate_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return root
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return root
    }
    if {[$driver getName] eq $::cwl_register_tree_root} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
}

# Mean arrival at WC of the registers behind each clock gate
proc cwl_gate_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set gate [cwl_clock_gate_of $pin]
    dict lappend arrivals $gate [expr {[sta::time_sta_ui [dict get $corners WC]]}]
  }
  return [dict map {gate times} $arrivals {
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}
  }]
}

# The tree builder's root buffer of the ungated register tree, which is
# delayed like a clock gate
set ::cwl_register_tree_root clkbuf_regs_0_clk
if {[$block findInst $::cwl_register_tree_root] eq "NULL"} {
  set ::cwl_register_tree_root ""
}

# Delay the early gated trees. The tree builder balances each clock gate's
# tree against the rest only coarsely, and the window merge's gated trees
# arrived from 310 to 404 ps, which the top's port registers and hold
# cannot take. A buffer goes ahead of each gate that is still early, one a
# round, until every gate is within 10 ps of the latest.
estimate_parasitics -placement
set arrivals [cwl_gate_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {gate arrival} $arrivals {
  puts "Clock gate $gate: [format %.1f $arrival] ps"
}
for {set round 0} {$round < 10} {incr round} {
  if {$round > 0} {
    estimate_parasitics -placement
    set arrivals [cwl_gate_arrivals]
  }
  set added 0
  dict for {gate arrival} $arrivals {
    if {$gate eq "root" || $arrival >= $latest - 10} {
      continue
    }
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$clock_pin getNet]
    set delayed [odb::dbNet_create $block ${gate}_clk_delay$round]
    $delayed setSigType CLOCK
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    $clock_pin connect $delayed
    cwl_add_buffer $delay_buffer ${gate}_clkdly_$round $x $y $net $delayed
    incr added
  }
  puts "Gate balancing round $round: latest [format %.1f $latest] ps, $added buffers"
  if {!$added} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
set top_arrival [mean_clock_arrival clk WC]
puts "Top registers after gate balancing: mean clock arrival [format %.1f $top_arrival] ps at WC"

# Feed the branches from a root buffer of their own beside the clock pin, so
# that they do not load the port's net and slow the register tree
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
set branch_net [odb::dbNet_create $block clk_partitions]
$branch_net setSigType CLOCK
cwl_add_buffer $branch_buffer clkbuf_partitions $port_x $port_y $root_net $branch_net

# Drive each partition pin from a buffer beside it
set heads {}
foreach pin $::cwl_macro_clock_pins {
  set partition [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set pin_net [odb::dbNet_create $block clk_$partition]
  $pin_net setSigType CLOCK
  $pin connect $pin_net
  dict set heads $partition [cwl_add_buffer $branch_buffer clkbuf_$partition $x $y $branch_net $pin_net]
}

# Add delay buffers ahead of each branch buffer, one a round for every pin
# still early, since each branch's load moves the others
set delays [dict map {partition head} $heads {expr 0}]
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach pin $::cwl_macro_clock_pins {
    set partition [[$pin getInst] getName]
    set master [[[$pin getInst] getMaster] getName]
    set target [expr {$top_arrival - [cwl_partition_latency $master]}]
    set arrival [cwl_pin_arrival $pin]
    if {$arrival >= $target - 8} {
      continue
    }
    set head [dict get $heads $partition]
    set count [dict get $delays $partition]
    lassign [$pin getAvgXY] found x y
    set delay_net [odb::dbNet_create $block clk_${partition}_delay$count]
    $delay_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $delay_net
    dict set heads $partition [cwl_add_buffer $delay_buffer clkdly_${partition}_$count $x $y $branch_net $delay_net]
    dict incr delays $partition
    incr added
  }
  if {!$added} {
    break
  }
}
estimate_parasitics -placement
foreach pin $::cwl_macro_clock_pins {
  set partition [[$pin getInst] getName]
  set master [[[$pin getInst] getMaster] getName]
  set target [expr {$top_arrival - [cwl_partition_latency $master]}]
  puts "Clocked $partition ($master) at [format %.1f [cwl_pin_arrival $pin]] ps with [dict get $delays $partition] delay buffers, aiming at [format %.1f $target] ps"
}

# Legalize the branch buffers before repair
detailed_placement
# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
source $::env(CWL_SDC)
estimate_parasitics -placement

# Repair setup and hold, legalize, and put the new cells on the supplies.
# The top's port paths need more hold buffers than the default cap of 20%
# of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
