# Flat timing across the hierarchy

proc say {text} {
  puts "flat: $text"
  flush stdout
}

proc fail {text} {
  puts "flat: FAIL $text"
  flush stdout
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# The flat loads of a driver, from its timing arcs, since net_load_pins
# crashes on the clock net
proc wire_loads {driver} {
  set found {}
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend found [$edge to_pin]
      }
    }
    $edges finish
  }
  return $found
}

# Write one tab-separated table
proc write_table {name header rows} {
  set channel [open [file join $::output $name] w]
  puts $channel [join $header "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

# Session settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set check [setting FLAT_CHECK]
set output [setting FLAT_OUT]
set annotation_limit [setting FLAT_ANNOTATION_LIMIT]
set with_parasitics [expr {![info exists ::env(FLAT_NO_SPEF)] || $::env(FLAT_NO_SPEF) ne "1"}]
if {$check eq "setup"} {
  set side max
} elseif {$check eq "hold"} {
  set side min
} else {
  fail "FLAT_CHECK must be setup or hold, not $check"
}
set ::env(CWL_MODE) $mode
file mkdir $output
file delete -force [file join $output done]
say "mode $mode, corner $corner, $check"

set levels {cwl_top cwl_gather cwl_lane}
set partitions {u_gather cwl_gather u_lane0 cwl_lane u_lane1 cwl_lane u_lane2 cwl_lane u_lane3 cwl_lane}
set netlists [setting FLAT_NETLISTS]
set spefs {}
if {$with_parasitics} {
  set spefs [setting FLAT_SPEFS]
}
set sdc [require_file [setting FLAT_SDC] "constraints"]

# Read the corner's libraries
suppress_msg 1212
set libraries [concat [setting FLAT_LIBS] [setting FLAT_MACRO_LIBS]]
say "reading [llength $libraries] libraries"
foreach library $libraries {
  require_file $library "library"
  if {[catch {read_liberty $library} message]} {
    fail "library $library: $message"
  }
}

# Read and link the levels
foreach level $levels netlist $netlists {
  require_file $netlist "netlist of $level"
  say "reading $level netlist $netlist"
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist: $message"
  }
}
say "linking cwl_top"
with_output_to_variable messages {link_design -no_black_boxes cwl_top}
if {![sta::network_is_linked]} {
  set missing [regexp -all -inline -line {(?:module|cell) \S+ not found[^\n]*} $messages]
  fail "cwl_top does not link: [join [lrange $missing 0 4] {; }]"
}
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings] > 0} {
  puts [join [lrange $warnings 0 9] "\n"]
  fail "cwl_top links with [llength $warnings] warnings, so a level's ports do not match"
}
foreach {instance cell} $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne $cell} {
    fail "partition instance $instance of $cell is missing from cwl_top"
  }
}
say "linked [sta::network_leaf_instance_count] cells"

# Annotate each level's parasitics at its place in the hierarchy
proc read_parasitics {file path} {
  set where [expr {$path eq "" ? "cwl_top" : $path}]
  require_file $file "SPEF for $where"
  set arguments [expr {$path eq "" ? {} : [list -path $path]}]
  set result [with_output_to_variable messages [list read_spef {*}$arguments $file]]
  if {$result ne "1"} {
    fail "SPEF $file for $where does not read: $result"
  }
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings > 0} {
    puts [join [lrange [split $messages "\n"] 0 9] "\n"]
    fail "SPEF $file for $where gives $warnings warnings, so it does not match the netlist"
  }
  say "read SPEF $file for $where"
}

# Count unannotated drivers that have loads, since a dangling output has no
# parasitics to annotate
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set counts {unannotated 0 partially 0}
  set kind ""
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind unannotated
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set kind partially
      continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength [wire_loads $pin]] == 0} {
      continue
    }
    dict incr counts $kind
    lappend names "$kind $name"
  }
  return [list $counts $names]
}

if {$with_parasitics} {
  lassign $spefs top_spef gather_spef lane_spef
  read_parasitics $top_spef ""
  read_parasitics $gather_spef u_gather
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_parasitics $lane_spef $lane
  }
  lassign [unannotated_drivers] counts names
  set unannotated [expr {[dict get $counts unannotated] + [dict get $counts partially]}]
  foreach name [lrange $names 0 19] {
    say "  $name"
  }
  if {$unannotated > $annotation_limit} {
    fail "$unannotated drivers with loads lack parasitics, more than the $annotation_limit allowed"
  }
  say "parasitics annotated, $unannotated drivers with loads left out"
} else {
  set unannotated ""
  say "DEVELOPMENT RUN without parasitics: the figures below do not count"
}

# Read the constraints with the built tree
say "reading constraints $sdc"
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "constraints $sdc: $message"
}
set_propagated_clock [all_clocks]

# Derate the memories, since they have a typical view only
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $memories] != 2} {
  fail "memory views fakeram_256x128 and fakeregfile_64x64 are not both loaded"
}
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Map each edge-triggered register to its clock pin and active edge
set clock_pins {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
      dict set clock_pins [get_full_name [$pin instance]] [list $pin $edge]
    }
  }
}

# Clock arrival of each register, midway between early and late as the port
# budgets count it
proc clock_arrival {register} {
  lassign [dict get $::clock_pins $register] pin edge
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# Time the whole design
say "timing the whole design"
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set violations [sta::endpoint_violation_count $side]
set unclocked 0
dict for {register clocking} $clock_pins {
  if {[clock_arrival $register] eq ""} {
    incr unclocked
  }
}
set start ""
set end ""
set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {[llength $ends] > 0} {
  set start [get_full_name [get_property [lindex $ends 0] startpoint]]
  set end [get_full_name [get_property [lindex $ends 0] endpoint]]
}
set design_row [list $mode $corner $check [picoseconds $worst] [picoseconds $total] $violations \
  [dict size $clock_pins] $unclocked $start $end]
say "design worst $check slack [picoseconds $worst] ps, TNS [picoseconds $total] ps, $violations violations"
say "$unclocked of [dict size $clock_pins] registers have no clock arrival"
set paths [file join $output paths.rpt]
report_checks -path_delay $side -group_path_count 10 -format end -digits 1 > $paths
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 >> $paths

# List an instance's port pins, without its clock and scan enable
proc port_pins {instance direction} {
  set found {}
  set prefix [string length "$instance/"]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] $prefix end]
    if {$port in {clk scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc inside {name instance} {
  return [string match "$instance/*" $name]
}

# The flat pins that a port pin reaches on the far side: loads inside for an
# input, loads outside for an output
proc far_loads {pin instance direction} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  set found {}
  foreach driver [sta::net_driver_pins $net] {
    foreach load [wire_loads $driver] {
      if {[inside [get_full_name $load] $instance] == ($direction eq "input")} {
        lappend found $load
      }
    }
  }
  return [lsort -unique $found]
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_$::side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Mean early and late clock arrival over every register of an instance, as
# the instance's own constraints count its port delays
proc instance_clock {instance} {
  set sums {min 0.0 max 0.0}
  set count 0
  dict for {register clocking} $::clock_pins {
    if {![inside $register $instance]} {
      continue
    }
    lassign $clocking pin edge
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || $path eq ""} {
        break
      }
      dict set times $side [$path arrival]
    }
    if {[dict size $times] != 2} {
      continue
    }
    foreach side {min max} {
      dict set sums $side [expr {[dict get $sums $side] + [dict get $times $side]}]
    }
    incr count
  }
  if {$count == 0} {
    fail "no clocked register in $instance"
  }
  return [dict map {side sum} $sums {expr {$sum / $count}}]
}

# Arrival and required time of a pin's worst path on the session's side
proc pin_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex $::side]
  set slack [pin_slack $pin]
  if {$path eq "NULL" || $path eq "" || $slack eq ""} {
    return ""
  }
  set arrival [$path arrival]
  set slack [expr {$slack * 1e-12}]
  if {$::side eq "max"} {
    return [list $arrival [expr {$arrival + $slack}]]
  }
  return [list $arrival [expr {$arrival - $slack}]]
}

# The delay outside an instance's port, as the instance's own set_input_delay
# or set_output_delay would state it: for an input, the worst arrival at the
# first loads inside; for an output, the required time at the driver inside.
# Setup counts inputs from the late register clock and outputs to the early
# one, hold the other way round.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
proc outside_delay {pin instance direction clock} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set found ""
  if {$direction eq "input"} {
    foreach load [far_loads $pin $instance input] {
      set times [pin_times $load]
      if {$times eq ""} {
        continue
      }
      set arrival [lindex $times 0]
      if {$::side eq "max"} {
        set delay [expr {$arrival - [dict get $clock max]}]
        if {$found eq "" || $delay > $found} {
          set found $delay
        }
      } else {
        set delay [expr {$arrival - [dict get $clock min]}]
        if {$found eq "" || $delay < $found} {
          set found $delay
        }
      }
    }
  } else {
    foreach driver [sta::net_driver_pins $net] {
      if {![inside [get_full_name $driver] $instance]} {
        continue
      }
      set times [pin_times $driver]
      if {$times eq ""} {
        continue
      }
      set required [lindex $times 1]
      if {$::side eq "max"} {
        set uncertainty [expr {25e-12}]
        set found [expr {$::period - $uncertainty + [dict get $clock min] - $required}]
      } else {
        set uncertainty [expr {8e-12}]
        set found [expr {[dict get $clock max] + $uncertainty - $required}]
      }
    }
  }
  if {$found eq ""} {
    return ""
  }
  return [format "%.1f" [expr {$found * 1e12}]]
}

# Time the paths through each partition's ports
set instance_rows {}
set port_rows {}
foreach {instance cell} $partitions {
  set clock [instance_clock $instance]
  say "$instance registers: mean clock arrival [picoseconds [dict get $clock min]] ps early,\
    [picoseconds [dict get $clock max]] ps late"
  foreach direction {input output} {
    set pins [port_pins $instance $direction]
    set worst_slack ""
    set worst_pin ""
    set worst_name ""
    foreach pin $pins {
      set slack ""
      set where ""
      foreach load [far_loads $pin $instance $direction] {
        set value [pin_slack $load]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
          set slack $value
          set where [get_full_name $load]
        }
      }
      if {$slack eq ""} {
        continue
      }
      lappend port_rows [list $mode $corner $check $instance [get_full_name $pin] $direction \
        [format "%.1f" $slack] $where [outside_delay $pin $instance $direction $clock]]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin $pin
        set worst_name [get_full_name $pin]
      }
    }
    set start ""
    set end ""
    set total 0.0
    set violations 0
    if {$worst_slack ne ""} {
      set ends [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1]
      if {[llength $ends] > 0} {
        set start [get_full_name [get_property [lindex $ends 0] startpoint]]
        set end [get_full_name [get_property [lindex $ends 0] endpoint]]
        report_checks -through $worst_pin -path_delay $side -format full_clock_expanded \
          -fields {capacitance slew fanout} -digits 1 >> $paths
      }
      if {$worst_slack < 0} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0]
        foreach path_end $ends {
          set total [expr {$total + [get_property $path_end slack]}]
          incr violations
        }
      }
      set worst_slack [format "%.1f" $worst_slack]
    }
    lappend instance_rows [list $mode $corner $check $instance $direction [llength $pins] $worst_slack \
      [format "%.1f" $total] $violations $worst_name $start $end]
    say "$instance $direction ports: worst $check slack $worst_slack ps at $worst_name,\
      TNS [format "%.1f" $total] ps"
  }
}

# Walk from pins through wires and combinational cells to the registers
# that capture them
proc registers_after {pins} {
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set owner [get_full_name [$pin instance]]
    if {[dict exists $::clock_pins $owner]} {
      dict set found $owner 1
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq "" || [dict exists $seen $vertex]} {
      continue
    }
    dict set seen $vertex 1
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend queue [$edge to_pin]
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

# Walk back from pins through wires and combinational cells to the
# registers that launch them
proc registers_before {pins} {
  set found {}
  set seen {}
  set queue $pins
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      if {[dict exists $seen $vertex]} {
        continue
      }
      dict set seen $vertex 1
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "Reg Clk to Q"} {
          dict set found [get_full_name [[$edge from_pin] instance]] 1
        } elseif {$role in {wire combinational}} {
          lappend queue [$edge from_pin]
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

# Keep the registers of one level: a partition, or the top's own
proc registers_of {registers instance} {
  set kept {}
  foreach register $registers {
    if {$instance eq "cwl_top"} {
      if {[string first "/" $register] < 0} {
        lappend kept $register
      }
    } elseif {[inside $register $instance]} {
      lappend kept $register
    }
  }
  return $kept
}

# Time the whole design again, since the port searches leave partial
# arrivals behind
sta::worst_slack_cmd max
set design_mean [mean_clock_arrival clk]
set register_rows {}
proc arrival_row {group registers} {
  set arrivals {}
  set unclocked 0
  foreach register [lsort -unique $registers] {
    set arrival [clock_arrival $register]
    if {$arrival eq ""} {
      incr unclocked
      lappend ::register_rows [list $::mode $::corner $group $register ""]
    } else {
      lappend arrivals $arrival
      lappend ::register_rows [list $::mode $::corner $group $register [format "%.1f" $arrival]]
    }
  }
  set count [llength $arrivals]
  if {$count == 0} {
    return [list $::mode $::corner $group 0 $unclocked "" "" "" "" [format "%.1f" $::design_mean] ""]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set offset [expr {max(abs($low - $::design_mean), abs($high - $::design_mean))}]
  return [list $::mode $::corner $group $count $unclocked [format "%.1f" $low] [format "%.1f" $high] \
    [format "%.1f" $mean] [format "%.1f" [expr {$high - $low}]] [format "%.1f" $::design_mean] \
    [format "%.1f" $offset]]
}

# Find the port registers of each partition
say "measuring clock arrival at port registers"
set clock_rows {}
set crossing_registers {}
foreach {instance cell} $partitions {
  set captured {}
  foreach pin [port_pins $instance input] {
    lappend captured {*}[far_loads $pin $instance input]
  }
  set launched {}
  foreach pin [port_pins $instance output] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      foreach driver [sta::net_driver_pins $net] {
        if {[inside [get_full_name $driver] $instance]} {
          lappend launched $driver
        }
      }
      lappend crossing_registers {*}[registers_after [far_loads $pin $instance output]]
    }
  }
  set registers [registers_of [concat [registers_after $captured] [registers_before $launched]] $instance]
  lappend clock_rows [arrival_row $instance $registers]
}

# Find the top's own port registers, and its registers on the partitions'
# ports
set captured {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend captured [sta::get_port_pin $port]
  }
}
set launched {}
foreach port [all_outputs] {
  lappend launched [sta::get_port_pin $port]
}
set registers [registers_of [concat [registers_after $captured] [registers_before $launched]] cwl_top]
lappend clock_rows [arrival_row cwl_top $registers]
foreach {instance cell} $partitions {
  foreach pin [port_pins $instance input] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      lappend crossing_registers {*}[registers_before [sta::net_driver_pins $net]]
    }
  }
}
lappend clock_rows [arrival_row cwl_top_crossings [registers_of $crossing_registers cwl_top]]
foreach row $clock_rows {
  lassign $row - - group count unclocked low high mean
  say "clock arrival $group: $count registers ($unclocked unclocked), min $low max $high mean $mean ps"
}

# Write the session's tables
write_table design.tsv {mode corner check worst_slack_ps tns_ps violations registers unclocked
  startpoint endpoint} [list $design_row]
write_table instances.tsv {mode corner check instance direction ports worst_slack_ps tns_ps violations
  worst_port startpoint endpoint} $instance_rows
write_table ports.tsv {mode corner check instance port direction slack_ps worst_pin outside_ps} $port_rows
write_table clock.tsv {mode corner group registers unclocked min_ps max_ps mean_ps spread_ps
  design_mean_ps largest_offset_ps} $clock_rows
write_table registers.tsv {mode corner group register arrival_ps} $register_rows
write_table session.tsv {mode corner check parasitics unannotated_drivers} \
  [list [list $mode $corner $check [expr {$with_parasitics ? "spef" : "none"}] $unannotated]]
close [open [file join $output done] w]
say "done, tables in $output"
exit 0
