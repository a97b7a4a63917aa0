# Picture of a placed or routed level

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# Show cells, macros, pins and supply straps of the die; a routed level
# shows its signal wires on every layer too
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
if {$stage eq "3_place"} {
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
} else {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
    }
  }
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.16}]
save_image -area $area -resolution $resolution $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
