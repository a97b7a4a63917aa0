# Top clock trunk

source $::env(CWL_FLOW)/common/clock_tree_pre.tcl

proc cwl_add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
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

proc cwl_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc cwl_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Point at a distance along a path of corner points, and the distance along
# the path of the point nearest to a location
proc cwl_path_point {path position} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [cwl_distance $from $to]
    if {$position <= $length || $to eq [lindex $path end]} {
      set fraction [expr {$length > 0 ? min(1.0, double($position) / $length) : 0}]
      return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set position [expr {$position - $length}]
  }
}
proc cwl_path_position {path point} {
  set best_position 0
  set best_distance ""
  set start 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set x [expr {max(min($x0, $x1), min(max($x0, $x1), [lindex $point 0]))}]
    set y [expr {max(min($y0, $y1), min(max($y0, $y1), [lindex $point 1]))}]
    set distance [cwl_distance [list $x $y] $point]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_position [expr {$start + [cwl_distance $from [list $x $y]]}]
    }
    set start [expr {$start + [cwl_distance $from $to]}]
  }
  return $best_position
}

# Buffer a net along a path, one repeater at most every step, and hang each
# load on the last repeater before its position. Loads are {position iterm}.
proc cwl_buffer_path {name master path input step loads} {
  set loads [lsort -real -index 0 $loads]
  set net $input
  set position 0
  set count 0
  foreach load $loads {
    lassign $load target iterm
    while {$target - $position > $step} {
      set position [expr {$position + $step}]
      lassign [cwl_path_point $path $position] x y
      set next [cwl_clock_net ${name}_$count]
      cwl_add_buffer $master clkbuf_${name}_$count $x $y $net $next
      set net $next
      incr count
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $count
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set step [expr {40 * $dbu}]

# Find the channels from the partitions. The hub sits where the channel
# between the lane rows crosses the channel between the lane columns.
proc cwl_box {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}
set west_x [expr {([[cwl_box u_gather] xMax] + [[cwl_box u_lane0] xMin]) / 2}]
set middle_x [expr {([[cwl_box u_lane0] xMax] + [[cwl_box u_lane2] xMin]) / 2}]
set channel_y [expr {([[cwl_box u_lane1] yMax] + [[cwl_box u_lane0] yMin]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - 2 * $dbu}]]
set hub [list $middle_x $channel_y]

# Sort the sinks left on the port into clock gates and registers
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}

# Group the registers into clusters by k-medians, seeded from the register
# nearest the hub and then the one farthest from every seed
set cluster_count 8
set points [lmap iterm $registers {lrange [$iterm getAvgXY] 1 2}]
set seed [lindex $points 0]
foreach point $points {
  if {[cwl_distance $point $hub] < [cwl_distance $seed $hub]} {
    set seed $point
  }
}
set centers [list $seed]
while {[llength $centers] < $cluster_count} {
  set farthest ""
  set farthest_distance -1
  foreach point $points {
    set nearest [tcl::mathfunc::min {*}[lmap center $centers {cwl_distance $point $center}]]
    if {$nearest > $farthest_distance} {
      set farthest $point
      set farthest_distance $nearest
    }
  }
  lappend centers $farthest
}
for {set round 0} {$round < 50} {incr round} {
  set members [lrepeat $cluster_count {}]
  set index 0
  foreach point $points {
    set best 0
    for {set k 1} {$k < $cluster_count} {incr k} {
      if {[cwl_distance $point [lindex $centers $k]] < [cwl_distance $point [lindex $centers $best]]} {
        set best $k
      }
    }
    lset members $best [concat [lindex $members $best] $index]
    incr index
  }
  set moved {}
  for {set k 0} {$k < $cluster_count} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} {
      lappend moved [lindex $centers $k]
      continue
    }
    set xs [lsort -real [lmap i $group {lindex $points $i 0}]]
    set ys [lsort -real [lmap i $group {lindex $points $i 1}]]
    lappend moved [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  }
  if {$moved eq $centers} {
    break
  }
  set centers $moved
}

# Feed the hub from a buffer beside the clock pin, down the west channel and
# east along the channel between the lane rows
set feed_net [cwl_clock_net clk_feed]
cwl_add_buffer $trunk_master clkbuf_feed {*}$port $port_net $feed_net
set feed_path [list $port [list $west_x [lindex $port 1]] [list $west_x $channel_y] $hub]
set hub_net [cwl_clock_net clk_hub]
set hub_buffer [cwl_add_buffer $trunk_master clkbuf_hub {*}$hub $feed_net $hub_net]
set hub_input [$hub_buffer findITerm A]
set feed_length [cwl_distance $port [list $west_x [lindex $port 1]]]
set feed_length [expr {$feed_length + [cwl_distance [list $west_x [lindex $port 1]] [list $west_x $channel_y]] + [cwl_distance [list $west_x $channel_y] $hub]}]
set feed_repeaters [cwl_buffer_path feed $trunk_master $feed_path $feed_net $step [list [list $feed_length $hub_input]]]
puts "Clock feed: [expr {$feed_repeaters + 1}] buffers over [format %.0f [expr {double($feed_length) / $dbu}]] um to the hub"

# Make a tap buffer at each cluster's centre, whose net the tree builder
# buffers, and sort the taps and the clock gates onto three spines from the
# hub: west along the channel and up and down the west channel, east along
# the channel, and the hub's own net for the middle channel
set west_path [list $hub [list $west_x $channel_y]]
set east_path [list $hub [list [expr {[[cwl_box u_lane2] xMax] + 20 * $dbu}] $channel_y]]
set spine_loads [dict create west {} east {} middle {} north {} south {}]
set tap_nets {}
set sinks {}
for {set k 0} {$k < $cluster_count} {incr k} {
  if {![llength [lindex $members $k]]} {
    continue
  }
  set tap_net [cwl_clock_net clk_tap_$k]
  set tap [cwl_add_buffer $trunk_master clkbuf_tap_$k {*}[lindex $centers $k] $hub_net $tap_net]
  foreach index [lindex $members $k] {
    set iterm [lindex $registers $index]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  lassign [lindex $centers $k] x y
  puts "Clock tap $k at ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um, [llength [lindex $members $k]] registers"
  lappend sinks [$tap findITerm A]
}
foreach gate $gates {
  lappend sinks $gate
}
foreach iterm $sinks {
  set point [lrange [$iterm getAvgXY] 1 2]
  lassign $point x y
  if {$x < [[cwl_box u_lane0] xMin]} {
    set spine [expr {$y >= $channel_y ? "north" : "south"}]
  } elseif {$x > [[cwl_box u_lane2] xMin]} {
    set spine east
  } else {
    set spine middle
  }
  dict lappend spine_loads $spine $iterm
}

# Buffer each spine, so that every tap and gate sees about the same wire
set west_end [list $west_x $channel_y]
set paths [dict create \
  north [list $hub $west_end [list $west_x [lindex $port 1]]] \
  south [list $hub $west_end [list $west_x 0]] \
  east $east_path]
dict for {spine iterms} $spine_loads {
  if {![llength $iterms]} {
    continue
  }
  if {$spine eq "middle"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $hub_net
    }
    puts "Clock spine middle: [llength $iterms] taps and gates on the hub"
    continue
  }
  set path [dict get $paths $spine]
  set spine_net [cwl_clock_net clk_$spine]
  set root [cwl_add_buffer $trunk_master clkbuf_$spine {*}$hub $hub_net $spine_net]
  set loads [lmap iterm $iterms {list [cwl_path_position $path [lrange [$iterm getAvgXY] 1 2]] $iterm}]
  set count [cwl_buffer_path $spine $trunk_master $path $spine_net $step $loads]
  puts "Clock spine $spine: [llength $iterms] taps and gates, [expr {$count + 1}] buffers"
}

# Have the tree builder build under the taps and the clock gates only
set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $gated_nets]]]]
