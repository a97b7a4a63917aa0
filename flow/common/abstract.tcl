# Partition abstract for the corner in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the database, and the constraints without port drivers, since the
# timing model would count the clock driver into every arc
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$source.odb
if {[string index $source 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CWL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics of a routed level, else estimate them
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the views; the top adds its own source latency
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(ABSTRACT_DIR)/${name}_$corner.lib
# Record the mean clock arrival at the registers, which the top's tree
# allows for at the partition's clock pin
set latency [open $::env(ABSTRACT_DIR)/${name}_$corner.latency w]
puts $latency [mean_clock_arrival clk]
close $latency
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef

# State the symmetry, since the top places lanes mirrored about the x axis
set lef_file $::env(ABSTRACT_DIR)/$name.lef
set channel [open $lef_file r]
set text [read $channel]
close $channel
if {![regexp {\n\s*SYMMETRY } $text]} {
  if {![regsub {(\n(\s*)SIZE [^\n]*\n)} $text "\\1\\2SYMMETRY X Y ;\n" text]} {
    error "no SIZE statement in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}
puts "Wrote $::env(ABSTRACT_DIR)/${name}_$corner.lib and $name.lef from $source"
