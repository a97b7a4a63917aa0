# Lane register file placement

# Stack both register files at the south end of the west edge, pins facing
# east. place_macro snaps each onto the tracks, so the next one starts at
# the top of the one placed before.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set regfiles [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
foreach name [lsort -dictionary [lmap cell $regfiles {get_full_name $cell}]] {
  place_macro -macro_name $name -location [list $left $bottom] -orientation MY
  set bottom [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu)}]
}
