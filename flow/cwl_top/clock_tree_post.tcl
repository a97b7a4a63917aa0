# Top clock tree completion

# Procedures cwl_add_buffer and cwl_clock_net come from the top's clock
# tree preparation, which runs earlier in the same session.
source /opt/signoff/sdc.tcl
source $::env(CWL_FLOW)/common/clock_nets.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_buffer $::delay_buffer
set ::clock_tree_built 1
source $::env(CWL_SDC)

# Register clock pins with their arrival at WC in ps
proc cwl_register_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners WC]]
  }
  return $arrivals
}

proc cwl_clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Find the root of a register's group: the tap buffer or clock gate above
# its clock pin
proc cwl_group_root {iterm} {
  while {1} {
    set driver [cwl_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_tap_* [$driver getName]]} {
      return $driver
    }
    set iterm [cwl_clock_input $driver]
  }
}

# Put delay buffers ahead of a clock input, beside its instance
proc cwl_delay {iterm count master} {
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set name [[$iterm getInst] getName]_delay[incr ::cwl_delay_count]
    set delayed [cwl_clock_net $name]
    $iterm disconnect
    $iterm connect $delayed
    cwl_add_buffer $master clkbuf_$name $x $y $net $delayed
  }
}

# Mean arrival of the registers under each key
proc cwl_means {arrivals key_of} {
  set times {}
  dict for {iterm arrival} $arrivals {
    dict lappend times [{*}$key_of $iterm] $arrival
  }
  return [dict map {key values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

proc cwl_leaf_driver {iterm} {
  return [cwl_driver [$iterm getNet]]
}

proc cwl_report_arrivals {label} {
  set values [dict values [cwl_register_arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts "$label: registers from [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps at WC, mean [format %.1f $mean] ps"
}
set ::cwl_delay_count 0
cwl_report_arrivals "Clock tree as built"

# Split the long leaves. The tree builder drew leaf nets up to 81 um long
# in the channel between the lane rows, which routed far slower than their
# estimate: 83 ps of clock slew at the far flops. Flops more than 25 um from
# their leaf buffer go to a sibling buffer beside them, fed from the leaf's
# own input.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf [cwl_driver $net]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 25 * $dbu} {
      continue
    }
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 20 * $dbu} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list [list $x $y] [list $iterm]]
    } else {
      lset groups $found 1 [concat [lindex $groups $found 1] [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group seed iterms
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set split_net [cwl_clock_net clk_split_$split]
    cwl_add_buffer [$leaf getMaster] clkbuf_split_$split $x $y [[$leaf findITerm A] getNet] $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    incr split
  }
}
puts "Long leaves: $split sibling buffers"
cwl_report_arrivals "Clock tree after splitting long leaves"

# Size the clock drivers by load: a gate or buffer whose pins see more than
# 38 ps of estimated slew at WC goes up a size. Routed leaf nets came out
# up to 1.5 times the estimate's capacitance, and sign-off holds clock pins
# to 60 ps at TT.
set sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
set last_sizes {BUFx24_ASAP7_75t_L ICGx5_ASAP7_75t_R}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [cwl_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $master in $last_sizes} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > 38} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "Clock driver sizing round $round: $resized resized"
  if {!$resized} {
    break
  }
}

# Delay each group, a tap's tree or a clock gate's, towards the latest
# group as built. The target stays fixed, since a buffer too many would
# otherwise raise it a round at a time.
set means [cwl_means [cwl_register_arrivals] cwl_group_root]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {root mean} $means {
  if {$mean == $target} {
    puts "Latest clock group: [$root getName] at [format %.1f $target] ps"
  }
}

# Sort the groups into families: groups whose roots hang on one net within
# 30 um of each other take their delay from one ladder of buffers, each at
# the rung that it needs. A rung can drive several gates, so it is a BUFx4. Scan shift runs between their registers, and a
# chain of its own for each group would put the whole delay off the common
# clock path, where the derates count against hold.
set families {}
dict for {root mean} $means {
  if {$root eq "NULL"} {
    continue
  }
  set net [[cwl_clock_input $root] getNet]
  lassign [$root getLocation] x y
  set found -1
  for {set index 0} {$index < [llength $families] && $found < 0} {incr index} {
    lassign [lindex $families $index] family_net members
    if {$family_net ne $net} {
      continue
    }
    foreach member $members {
      lassign [$member getLocation] member_x member_y
      if {abs($member_x - $x) + abs($member_y - $y) <= 30 * $dbu} {
        set found $index
        break
      }
    }
  }
  if {$found < 0} {
    lappend families [list $net [list $root]]
  } else {
    lset families $found 1 [concat [lindex $families $found 1] [list $root]]
  }
}
set ladder_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ladders {}
set rungs {}
set index 0
foreach family $families {
  lassign $family net members
  if {[llength $members] > 1} {
    foreach member $members {
      dict set ladders $member $index
      dict set rungs $member 0
    }
    dict set ladder_nets $index [list $net]
    dict set ladder_places $index [[lindex $members 0] getLocation]
  }
  incr index
}
puts "Clock families: [llength [lsort -unique [dict values $ladders]]] ladders for [dict size $ladders] groups"

# Move each group down its ladder, or add buffers ahead of a group on its
# own: first a step for every 30 ps (ladder) or 24 ps (own chain) that the
# group is early, then one at a time while it is more than 14 ps early
for {set round 0} {$round < 10} {incr round} {
  if {$round > 0} {
    set means [cwl_means [cwl_register_arrivals] cwl_group_root]
  }
  set added 0
  dict for {root mean} $means {
    set early [expr {$target - $mean}]
    if {$root eq "NULL" || $early <= 14} {
      continue
    }
    if {![dict exists $ladders $root]} {
      set count [expr {$round == 0 ? max(1, int($early / 24)) : 1}]
      cwl_delay [cwl_clock_input $root] $count $delay_buffer
      incr added $count
      continue
    }
    set ladder [dict get $ladders $root]
    set rung [expr {[dict get $rungs $root] + ($round == 0 ? max(1, int($early / 30)) : 1)}]
    set nets [dict get $ladder_nets $ladder]
    while {[llength $nets] <= $rung} {
      set next [cwl_clock_net clk_ladder_${ladder}_[llength $nets]]
      cwl_add_buffer $ladder_buffer clkbuf_ladder_${ladder}_[llength $nets] {*}[dict get $ladder_places $ladder] [lindex $nets end] $next
      lappend nets $next
      incr added
    }
    dict set ladder_nets $ladder $nets
    dict set rungs $root $rung
    set input [cwl_clock_input $root]
    $input disconnect
    $input connect [lindex $nets $rung]
  }
  puts "Group balancing round $round: $added buffers"
  if {!$added && $round > 0} {
    set moved 0
    dict for {root mean} $means {
      if {$root ne "NULL" && $target - $mean > 14} {
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
}
cwl_report_arrivals "Clock tree after group balancing"

# Delay each leaf buffer towards the same target, with the smaller LVT
# buffer for the last few ps
set fine_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set round 0} {$round < 6} {incr round} {
  set means [cwl_means [cwl_register_arrivals] cwl_leaf_driver]
  set added 0
  dict for {leaf mean} $means {
    set early [expr {$target - $mean}]
    if {$leaf eq "NULL" || $early <= 10} {
      continue
    }
    cwl_delay [cwl_clock_input $leaf] 1 [expr {$early > 20 ? $delay_buffer : $fine_buffer}]
    incr added
  }
  puts "Leaf balancing round $round: $added buffers"
  if {!$added} {
    break
  }
}
puts "Clock delay buffers: $::cwl_delay_count"
detailed_placement
cwl_report_arrivals "Clock tree after leaf balancing"

# Port registers on a late leaf. The leaf pass only delays early leaves and
# cannot pull a late one in: in the sign-off build of 257c86e a group of
# window merge port registers (read_pointer among them) was clocked 53 ps
# after the port registers' mean at SS against a port skew limit of 44.4 ps,
# and read_pointer had stood about 50 ps late in this stage's estimate
# since the second top tree (runs/top_clock_tree_second.rst). The gather's
# port register move (flow/common/port_clocks.tcl) takes each such register
# to a nearby leaf of its own tree, the ungated one or its clock gate's. In
# the sign-off build of 35ae781 three query unit port registers stood about
# +30 ps at WC on BUFx8 leaves of the stage 2 gate's tree, whose BUFx12f
# leaves 20 um away stood at +15 to +19 ps, and routed at +49.2 ps at SS.
source $::env(CWL_FLOW)/common/port_clocks.tcl

# Late port registers that the move above leaves on their leaf: those on
# one leaf get a leaf buffer of their own, fed from the net above that leaf
# and then from one level further up each round while their mean is more
# than 10 ps past the aim (CWL_PORT_CLOCK_KEEP ps after the mean of every
# register), then delay buffers while it is more than 10 ps early of the
# aim. In the sign-off build of cd630a9 the window merge's read_pointer
# stood +68.6 ps at WC on a level-1 buffer of tap 7's tree, with every
# nearby leaf of the ungated tree as late, and the move left it there. The
# port registers are those on any port path, as sign-off counts them, not
# only those within one cell of a port, since sign-off's port skew counted
# 893 registers where the move above finds 572.
#
# The own buffer, and the delay buffers that go ahead of it, stand beside
# the driver of the net that feeds them, so that the net's other loads see
# one more pin and no more wire; the own buffer drives the wire to its
# registers. A first trial placed them at the register, 58 um from the
# ladder buffer that fed them, and that ladder's other registers came 17 ps
# later (runs/top_port_registers.rst).
proc cwl_place_beside {inst driver} {
  if {$driver ne "NULL"} {
    $inst setLocation {*}[$driver getLocation]
  }
}

# Registers on port paths as sign-off counts them: every register that an
# input reaches through logic, or that reaches an output, but for clk and
# scan_en, which reach every register by the clock or the scan mux
proc cwl_port_path_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set down {}
  set up {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend down $net
    } else {
      lappend up $net
    }
  }
  # Down from the inputs to the registers' data pins
  while {[llength $down]} {
    set net [lindex $down end]
    set down [lrange $down 0 end-1]
    if {[dict exists $seen d$net]} {
      continue
    }
    dict set seen d$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match *DF* [$master getName]]} {
        dict set registers $inst 1
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend down [$output getNet]
          }
        }
      }
    }
  }
  # Up from the outputs to the registers that drive them
  while {[llength $up]} {
    set net [lindex $up end]
    set up [lrange $up 0 end-1]
    if {[dict exists $seen u$net]} {
      continue
    }
    dict set seen u$net 1
    set inst [cwl_driver $net]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[string match *DF* [$master getName]]} {
      dict set registers $inst 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend up [$input getNet]
        }
      }
    }
  }
  return $registers
}

proc cwl_pull_in_port_registers {} {
  set limit $::env(CWL_PORT_CLOCK_LIMIT)
  set keep $::env(CWL_PORT_CLOCK_KEEP)
  set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set fine_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port_registers [cwl_port_path_registers]
  puts "pull_in: [dict size $port_registers] registers on port paths"

  # Late port registers by their leaf net, on the ungated tree or a clock
  # gate's tree; an own buffer goes up that tree's buffers only, so a gated
  # register stays behind its gate
  set arrivals [cwl_register_arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late [dict create]
  dict for {iterm arrival} $arrivals {
    set inst [$iterm getInst]
    set offset [expr {$arrival - $mean}]
    if {![dict exists $port_registers $inst] || $offset <= $limit} {
      continue
    }
    set driver [cwl_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "pull_in: %s %+.1f ps, left on its unbuilt branch" [$inst getName] $offset]
      continue
    }
    dict lappend late [$iterm getNet] $iterm
    puts [format "pull_in: %s %+.1f ps on %s" [$inst getName] $offset [$driver getName]]
  }

  # One own buffer for each leaf's late port registers
  set own [dict create]
  dict for {net iterms} $late {
    set driver [cwl_driver $net]
    set above [[$driver findITerm A] getNet]
    set name [$driver getName]_own[incr ::cwl_pull_count]
    set own_net [cwl_clock_net $name]
    set buffer [cwl_add_buffer $leaf_buffer clkbuf_$name 0 0 $above $own_net]
    cwl_place_beside $buffer [cwl_driver $above]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $own_net
    }
    dict set own $buffer $iterms
  }

  # Feed each own buffer from one level further up while its registers are
  # late of the aim, then delay it while they are early of it
  for {set round 0} {$round < 10 && [dict size $own]} {incr round} {
    set arrivals [cwl_register_arrivals]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set changed 0
    dict for {buffer iterms} $own {
      set offsets [lmap iterm $iterms {expr {[dict get $arrivals $iterm] - $mean}}]
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set input [$buffer findITerm A]
      if {$offset > $keep + 10} {
        set driver [cwl_driver [$input getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set above [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $above
        cwl_place_beside $buffer [cwl_driver $above]
        incr changed
        puts [format "pull_in: %s %+.1f ps, fed from %s" [$buffer getName] $offset [$above getName]]
      } elseif {$offset < $keep - 10} {
        cwl_delay $input 1 [expr {$offset < $keep - 25 ? $::delay_buffer : $fine_buffer}]
        incr changed
        puts [format "pull_in: %s %+.1f ps, one delay buffer ahead" [$buffer getName] $offset]
      }
    }
    if {!$changed} {
      break
    }
  }
  set arrivals [cwl_register_arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {buffer iterms} $own {
    foreach iterm $iterms {
      puts [format "pull_in: %s ends at %+.1f ps from the mean of %.1f ps" [[$iterm getInst] getName] \
        [expr {[dict get $arrivals $iterm] - $mean}] $mean]
    }
  }
  set worst 0
  dict for {iterm arrival} $arrivals {
    if {[dict exists $port_registers [$iterm getInst]]} {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
  }
  puts [format "pull_in: %d own buffers; port registers now within %.1f ps of the mean at WC" [dict size $own] $worst]
}
set ::cwl_pull_count 0
cwl_pull_in_port_registers
detailed_placement
cwl_report_arrivals "Clock tree after port register moves"
set top_arrival [mean_clock_arrival clk WC]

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

# Feed the partition branches from a root buffer of their own beside the
# clock pin, so that they do not load the trunk
set branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $dbu}]
set branch_net [cwl_clock_net clk_partitions]
cwl_add_buffer $branch_buffer clkbuf_partitions $port_x $port_y $root_net $branch_net

# Drive each partition pin from a buffer beside it
set heads {}
foreach pin $::cwl_macro_clock_pins {
  set partition [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set pin_net [cwl_clock_net clk_$partition]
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
    set delay_net [cwl_clock_net clk_${partition}_delay$count]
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

# Legalize the branch buffers, and read the constraints again, so that port
# delays count from the built tree
detailed_placement
source $::env(CWL_SDC)
estimate_parasitics -placement

# Repair setup and hold, legalize, and put the new cells on the supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the hold buffers by the paths they serve
source $::env(CWL_TOP_FLOW)/clock_tree_report.tcl
