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

# Drive each partition pin from a buffer beside it, on the clock port's net
foreach pin $::cwl_macro_clock_pins {
  set partition [[$pin getInst] getName]
  set master [[[$pin getInst] getMaster] getName]
  lassign [$pin getAvgXY] found x y
  set pin_net [odb::dbNet_create $block clk_$partition]
  $pin connect $pin_net
  set buffer [cwl_add_buffer $branch_buffer clkbuf_$partition $x $y $root_net $pin_net]
  set target [expr {$top_arrival - [cwl_partition_latency $master]}]

  # Add delay buffers ahead of the branch buffer until the pin is late enough
  estimate_parasitics -placement
  set arrival [cwl_pin_arrival $pin]
  set count 0
  while {$arrival < $target - 8 && $count < 24} {
    set delay_net [odb::dbNet_create $block clk_${partition}_delay$count]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $delay_net
    set buffer [cwl_add_buffer $delay_buffer clkdly_${partition}_$count $x $y $root_net $delay_net]
    estimate_parasitics -placement
    set arrival [cwl_pin_arrival $pin]
    incr count
  }
  puts "Clocked $partition ($master) at [format %.1f $arrival] ps with $count delay buffers, aiming at [format %.1f $target] ps"
}

# Legalize the branch buffers before repair
detailed_placement
source $::env(CWL_FLOW)/common/clock_tree_repair.tcl
