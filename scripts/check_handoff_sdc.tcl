# Hand-off constraints check

proc say {text} {
  puts "sdc check: $text"
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  puts "sdc check: FAIL $text"
  flush stdout
}

# Stop on a fault that leaves nothing to check after it
proc stop {text} {
  fail $text
  say "[llength $::failures] failures"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file readable $path]} {
    stop "$what $path is missing"
  }
  return $path
}

# Run a script in the caller's scope with its output kept in a variable,
# since with_output_to_variable runs it in a scope of its own and drops errors
proc capture {variable script} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return -code $code $result
}

set failures {}
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set sdc [require_file [setting HANDOFF_SDC] "constraints"]
set netlist [require_file [setting HANDOFF_NETLIST] "netlist"]
set spef [require_file [setting HANDOFF_SPEF] "SPEF"]
set resolved [require_file [setting HANDOFF_RESOLVED] "resolved figures"]
set corners [setting HANDOFF_CORNERS]
say "$level mode $mode: $sdc"

# Refuse constraints that still lean on the sign-off tool or the environment
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival)\M|/opt/signoff|::env\(} $line]} {
    fail "line $number is not plain SDC: [string trim $line]"
  }
}

# Read each corner's libraries
suppress_msg 1111 1212 1140
define_corners {*}$corners
foreach corner $corners {
  set libraries [setting HANDOFF_LIBS_$corner]
  foreach library $libraries {
    require_file $library "library"
    if {[catch {read_liberty -corner $corner $library} message]} {
      stop "library $library: $message"
    }
  }
  say "$corner: [llength $libraries] libraries"
}

# Link the netlist and annotate it
if {[catch {read_verilog $netlist} message]} {
  stop "netlist $netlist: $message"
}
capture messages {link_design -no_black_boxes $level}
if {![sta::network_is_linked]} {
  stop "$level does not link: [join [lrange [split [string trim $messages] "\n"] 0 4] {; }]"
}
foreach corner $corners {
  set warning ""
  capture messages {set result [read_spef -corner $corner $spef]}
  if {$result ne "1" || [regexp -line {^Warning.*$} $messages warning]} {
    stop "SPEF $spef does not match the netlist at $corner: $warning"
  }
}
say "linked [sta::network_leaf_instance_count] cells, SPEF read at every corner"

# Read the constraints, and list each pattern that a query matches nothing on
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::handoff_COMMAND]]
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] == 0 || [string match -* $patterns] || [lindex $options end] in {-filter -of_objects}} {
      return $found
    }
    foreach pattern $patterns {
      if {[llength [::handoff_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}
set read_error [catch {capture messages {read_sdc $sdc}} message]
foreach command $queries {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
if {$read_error} {
  fail "read_sdc stops: $message"
}
foreach query [lsort -unique $::unmatched] {
  fail "constraint matches nothing: $query"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc says: $line"
  }
}
if {$read_error} {
  stop "constraints do not read"
}

# Every endpoint constrained, every clock and port delay in place
proc setup_report {} {
  capture report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
      -multiple_clock -loops -generated_clocks
  }
  return [string trim $report]
}

# Inputs that have no input delay but a set_max_delay from the port, as an
# asynchronous reset has
set joined [string map [list "\\\n" " "] $text]
set bounded {}
foreach {line port} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\]} $joined] {
  lappend bounded $port
}

# Keep the problems that a bound from such an input does not account for
proc bounded_endpoint {item} {
  if {![llength $::bounded]} {
    return 0
  }
  set endpoint [get_pins -quiet $item]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $item]
  }
  if {![llength $endpoint]} {
    return 0
  }
  set paths [find_timing_paths -from [get_ports $::bounded] -to $endpoint -path_delay max]
  foreach path $paths {
    if {abs([get_property $path slack]) < 1e6} {
      return 1
    }
  }
  return 0
}

proc unexplained {report} {
  set left {}
  set kind ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {[regexp {^\s+(\S.*)$} $line -> item]} {
      if {[string match "input port* missing set_input_delay" $kind] && $item in $::bounded} {
        lappend ::bounded_notes "$item has no input delay, only set_max_delay"
        continue
      }
      if {[string match "unconstrained endpoint*" $kind] && [bounded_endpoint $item]} {
        lappend ::bounded_notes "$item is timed only by set_max_delay from [join $::bounded {, }]"
        continue
      }
      lappend left "$kind: $item"
    } elseif {[string trim $line] ne ""} {
      lappend left $line
    }
  }
  return $left
}
set bounded_notes {}
set problems [unexplained [setup_report]]

# Compare the timing with what the project's constraints resolved to
set channel [open $resolved]
set expected {}
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line "\t"]
  dict set expected [join [lrange $fields 0 end-1] " "] [lindex $fields end]
}
close $channel

proc compare {key value} {
  incr ::compared
  if {![dict exists $::expected $key]} {
    lappend ::differing "$key is missing from the resolved figures"
  } elseif {[dict get $::expected $key] ne $value} {
    lappend ::differing "$key is $value, against [dict get $::expected $key] from the project's constraints"
  }
}

set compared 0
set differing {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    compare "worst_slack_ps $corner $side" [format %.2f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
    compare "tns_ps $corner $side" [format %.2f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.2f $slack]
    } else {
      set slack none
    }
    compare "port_slack_ps [get_full_name $port] $side" $slack
  }
}
foreach line [lrange $differing 0 9] {
  puts "  $line"
}
if {[llength $differing]} {
  fail "[llength $differing] of $compared figures differ from the project's constraints"
}
say "$compared figures compared with the project's constraints, [llength $differing] differ"

foreach note [lsort -unique $bounded_notes] {
  say "note: $note"
}
if {[llength $problems]} {
  foreach line [lrange $problems 0 19] {
    puts "  $line"
  }
  set kinds {}
  foreach problem $problems {
    dict incr kinds [regsub {s?:.*$} [regsub {^(input|output) ports} $problem {\1 port}] ""]
  }
  fail "check_setup reports [join [lmap {kind count} $kinds {set count_kind "$count $kind"}] {, }]"
}

if {[llength $failures]} {
  say "[llength $failures] failures"
  exit 1
}
say "passed"
exit 0
