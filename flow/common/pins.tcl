# Pin placement helpers

# Name the bits of a bus, lowest first
proc cwl_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins along one edge, one every step from start, in microns. The
# start goes onto the layer's nearest track, so a step of whole tracks
# keeps every pin on one. The pins are fixed, so that the flow's own pin
# placer leaves them where they are.
proc cwl_place_pins {edge layer start step names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $start * $dbu) < abs($nearest - $start * $dbu)} {
      set nearest $track
    }
  }
  set position [expr {$nearest / double($dbu)}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "Placed [llength $names] pins on the $edge edge in $layer"
}
