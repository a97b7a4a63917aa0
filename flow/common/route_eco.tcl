# Timing ECO on the routed database: threshold-voltage swaps
#
# Setup at SS moves between the flow's last estimate, at global routing, and
# extraction of the routed wires: the first routed gather with tree-stage
# port register moves read +9.1 ps at global routing and -8.6 ps at
# sign-off, on one SRAM read path (runs/gather_port_clocks.rst). This stage
# extracts the routed database with the platform's extraction rules, as the
# final report does, and swaps cells on every path under
# CWL_ECO_SETUP_TARGET ps at WC to the next faster threshold voltage of the
# same cell (R, then L, then SL). The flavours of a cell share their
# footprint and pins, so no wire changes. A swap stays only while every hold
# path through the cell keeps CWL_ECO_HOLD_FLOOR ps at BC, or its slack
# before the swap where that was lower.
#
# It starts from the routed and filled database (CWL_ECO_INPUT: 5_3_fillcell.odb,
# or 5_3_slew.odb where the slew step, flow/common/route_slew.tcl, split
# nets) each time, so that it gives the same result however often it runs,
# and writes the database that the final stage reads (5_route.odb). It runs as two
# sessions (CWL_ECO_STEP): the first extracts and writes the SPEF, the
# second reads the unextracted database with that SPEF and swaps. Extraction
# rewrites the database's wires in its own order, and a database written
# after it broke M2 to M5 spacing in thousands of places (as the final
# report also writes its database before it extracts).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc eco_fail {text} {
  error "route_eco: $text"
}
foreach name {CWL_ECO_STEP CWL_ECO_INPUT CWL_ECO_SETUP_TARGET CWL_ECO_HOLD_FLOOR CWL_ECO_ROUNDS RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
set target $::env(CWL_ECO_SETUP_TARGET)
set floor $::env(CWL_ECO_HOLD_FLOOR)

read_db $::env(RESULTS_DIR)/$::env(CWL_ECO_INPUT)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {WC BC} {
  if {[sta::find_scene $corner] eq "NULL"} {
    eco_fail "corner $corner is not loaded (CORNERS is $::env(CORNERS))"
  }
}

# Extract as the final report does, in a session of its own
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {$::env(CWL_ECO_STEP) eq "extract"} {
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "route_eco: extracted into $spef"
  exit
}
if {$::env(CWL_ECO_STEP) ne "swap"} {
  eco_fail "CWL_ECO_STEP is $::env(CWL_ECO_STEP), not extract or swap"
}
if {![file exists $spef]} {
  eco_fail "no extraction in $spef"
}
foreach corner {WC BC} {
  read_spef -corner $corner $spef
}

proc worst_slack {path_delay corner {through {}}} {
  set arguments [list -path_delay $path_delay -scenes $corner -group_path_count 1]
  if {[llength $through]} {
    lappend arguments -through $through
  }
  set ends [find_timing_paths {*}$arguments]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# The next faster flavour of a master, or "" where there is none to use
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
proc faster_master {name} {
  global dont_use
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set candidate $stem$next
  foreach pattern $dont_use {
    if {[string match $pattern $candidate]} {
      return ""
    }
  }
  if {![llength [get_lib_cells -quiet */$candidate]]} {
    return ""
  }
  return $candidate
}
proc is_swappable {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[regexp {^(DF|SDF|ICG|DLL|DHL|ASYNC)} $master]} {
    return 0
  }
  if {[string match clkbuf* [get_name $inst]] || [string match delaybuf* [get_name $inst]]} {
    return 0
  }
  return [expr {[faster_master $master] ne ""}]
}

set setup_before [worst_slack max WC]
set hold_before [worst_slack min BC]
puts [format "route_eco: before, setup %.1f ps at WC, hold %.1f ps at BC; target %s ps, hold floor %s ps" \
  $setup_before $hold_before $target $floor]

set swapped 0
set refused 0
set tried [dict create]
for {set round 1} {$round <= $::env(CWL_ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes WC -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
  if {![llength $ends]} {
    break
  }
  # On each path under target, the swappable cell with the longest stage
  set choices [dict create]
  foreach end $ends {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set delay [expr {$arrival - $previous}]
        set key [get_name $inst]
        if {![dict exists $tried $key] && [is_swappable $inst] && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set choices [get_name $best] $best
    }
  }
  if {![dict size $choices]} {
    break
  }
  dict for {key inst} $choices {
    dict set tried $key 1
    set outputs [get_pins -of_objects $inst -filter "direction==output"]
    set hold_old [worst_slack min BC $outputs]
    set old [get_property [get_lib_cells -of_objects $inst] name]
    set new [faster_master $old]
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    set hold_new [worst_slack min BC $outputs]
    if {$hold_new ne "" && $hold_new < $floor && ($hold_old eq "" || $hold_new < $hold_old)} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      incr refused
      puts [format "route_eco: %s kept %s, hold through it would fall to %.1f ps" $key $old $hold_new]
      continue
    }
    incr swapped
    puts "route_eco: $key $old -> $new"
  }
  puts [format "route_eco: round %d, %d paths under target, setup now %.1f ps" $round [llength $ends] [worst_slack max WC]]
}

set setup_after [worst_slack max WC]
set hold_after [worst_slack min BC]
puts [format "route_eco: after %d swaps (%d refused for hold), setup %.1f ps at WC, hold %.1f ps at BC" \
  $swapped $refused $setup_after $hold_after]
if {$hold_after < $hold_before && $hold_after < $floor} {
  eco_fail [format "hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
write_db $::env(RESULTS_DIR)/5_route.odb
