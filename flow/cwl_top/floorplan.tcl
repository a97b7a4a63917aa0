# Top outline from the partitions' sizes

source $::env(CWL_TOP_FLOW)/geometry.tcl

# Set the die and core before the floorplan is initialized
set geometry [cwl_geometry]
set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]
puts "Die area $::env(DIE_AREA)"
puts "Core area $::env(CORE_AREA)"
