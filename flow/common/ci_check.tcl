# Checks of a globally placed partition, in the SDC's mode CWL_MODE

# Print the first few failures of each kind, and fail on any
proc cwl_verdict {failures} {
  set kinds {}
  foreach failure $failures {
    dict lappend kinds [lindex [split $failure ":"] 0] $failure
  }
  dict for {kind listed} $kinds {
    puts "[llength $listed] failures: $kind"
    foreach failure [lrange $listed 0 4] {
      puts "  FAIL $failure"
    }
  }
  if {[llength $failures]} {
    puts "CI checks in mode $::env(CWL_MODE): [llength $failures] failures"
    exit 1
  }
  puts "CI checks in mode $::env(CWL_MODE): all passed"
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures {}

# Read the committed constraints, and count each pattern of a query that
# matches nothing
set ::cwl_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::cwl_ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::cwl_ci_COMMAND {*}$args]
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] == 0 || [string match -* $patterns] || [lindex $options end] in {-filter -of_objects}} {
      return $found
    }
    foreach pattern $patterns {
      if {[llength [::cwl_ci_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::cwl_unmatched "COMMAND $pattern in mode $::env(CWL_MODE)"
      }
    }
    return $found
  }]
}
if {![info exists ::env(CWL_MODE)]} {
  set ::env(CWL_MODE) flow
}
read_sdc $::env(CWL_SDC)
foreach command $queries {
  rename ::$command {}
  rename ::cwl_ci_$command ::$command
}
foreach query [lsort -unique $::cwl_unmatched] {
  lappend failures "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Stop here in the other modes, since one session holds one mode's constraints
if {$::env(CWL_MODE) ne "flow"} {
  cwl_verdict $failures
  exit 0
}

# Every endpoint constrained, every clock and delay in place
set setup_report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $setup_report
set setup_file [open $setup_report]
set setup_text [string trim [read $setup_file]]
close $setup_file
if {$setup_text ne ""} {
  lappend failures "check_setup: problems in $setup_report"
}

# Macros inside the core, on the grid, unrotated and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro not fixed: $name ([$macro getPlacementStatus])"
  }
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro rotated: $name ([$macro getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro outside the core: $name"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro off the manufacturing grid: $name"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $macro && $width > 0 && $height > 0} {
      lappend failures "macros overlap: $name and [$other getName]"
    }
  }
}

# Legalize a copy of the placement and check it, macros and taps included
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin on a supply net, and each supply net on the grid
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin off its supply net: [$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid: $net $message"
  }
}

cwl_verdict $failures
