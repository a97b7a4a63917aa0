# Parasitics and derates, read by every stage after its constraints

source $::env(PLATFORM_DIR)/setRC.tcl

# Apply the constraints' derates again, since write_sdc leaves them out of
# the constraints that each stage hands to the next
set sdc_file [open $::env(CWL_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[string match set_timing_derate* $line]} {
    eval $line
  }
}
close $sdc_file

# Clock wires are routed on M5 and above, not at the platform's average of
# 51 ohm/um
set_wire_rc -clock -layer M5
