# Gather partition SRAM placement

# Four bank columns of two stacked SRAMs, centred vertically. Columns 0 and
# 1 face each other across the first logic spine, columns 2 and 3 across the
# second; columns 1 and 2 stand back to back. The ingress and fill buffers
# keep a strip at the west, the scheduler and crossbar the rest at the east.
set west_strip 20.0
set spine 18.0
set orientations {MY R0 MY R0}
set gaps [list $west_strip $spine 0.0 $spine]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set names [lsort -dictionary [lmap cell $srams {get_full_name $cell}]]
if {[llength $names] != 8} {
  error "Expected 8 SRAMs, found [llength $names]"
}
set master [[$block findInst [lindex $names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
# Keep a gap between the two SRAMs of a bank, since a wire to a pin on the
# upper one's bottom edge broke M4 spacing to the lower one's obstruction
set stack_gap 1.08
set bottom [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - $height - $stack_gap / 2.0}]

# Place each bank's pair, in name order, one column after another
set left [expr {[$core xMin] / double($dbu)}]
foreach column {0 1 2 3} {
  set left [expr {$left + [lindex $gaps $column]}]
  set y $bottom
  foreach name [lrange $names [expr {2 * $column}] [expr {2 * $column + 1}]] {
    place_macro -macro_name $name -location [list $left $y] -orientation [lindex $orientations $column]
    set y [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu) + $stack_gap}]
  }
  set left [expr {[[[$block findInst $name] getBBox] xMax] / double($dbu)}]
}
