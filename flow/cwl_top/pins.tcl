# Top port placement by edge

source $::env(CWL_TOP_FLOW)/geometry.tcl

proc cwl_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc cwl_port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Return the centre and layer of the partition pin on a port's net
proc cwl_partition_pin {port_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
      }
    }
    set bbox [$iterm getBBox]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    return [list $y $layer]
  }
  return {}
}

set geometry [cwl_geometry]
lassign [dict get $geometry die] die_left die_bottom die_right die_top
lassign [dict get $geometry core] core_left core_bottom core_right core_top

# Align the query, fill and scan input ports with the gather's pins on the
# west edge. The scan inputs go there rather than north, because the gather
# takes them on its west edge and its timing views keep their setup arcs in
# every mode, so a detour round the gather would count against the cycle.
set west [concat [cwl_port_names query_*] [cwl_port_names fill_*] [cwl_port_names scan_in*]]
set spread_step [expr {($core_top - $core_bottom) / ([llength $west] + 1)}]
set index 0
foreach name $west {
  incr index
  set found [cwl_partition_pin $name]
  if {$found eq ""} {
    puts "Warning: $name reaches no partition pin, spread on the west edge"
    set found [list [cwl_track [expr {$core_bottom + $index * $spread_step}] 0.012 0.048] M4]
  }
  lassign $found y layer
  place_pin -pin_name $name -layer $layer -location [list $die_left $y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
}

# Spread the window port on the east edge, north lanes' levels in the north
# half. A beat holds four levels below nine bits of slot and row.
set window_bits [llength [cwl_port_names window_data*]]
set level_bits [expr {($window_bits - 9) / 4}]
set south {}
set middle [list window_valid window_ready]
set north {}
for {set bit 0} {$bit < $window_bits} {incr bit} {
  set level [expr {$bit / $level_bits}]
  if {$level >= 4} {
    lappend middle "window_data\[$bit\]"
  } elseif {$level % 2 == 1} {
    lappend south "window_data\[$bit\]"
  } else {
    lappend north "window_data\[$bit\]"
  }
}
set east [concat $south $middle $north]
set step [expr {($core_top - $core_bottom) / ([llength $east] + 1)}]
if {$step < 0.096} {
  error "the east edge has too little room for [llength $east] pins"
}
set index 0
foreach name $east {
  incr index
  set y [cwl_track [expr {$core_bottom + $index * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
}

# Put clock, reset, scan enable and scan outputs on the north edge above the
# channel east of the gather
set north_ports [concat [cwl_port_names scan_en] [cwl_port_names rst_n] [cwl_port_names clk] \
  [cwl_port_names scan_out*]]
lassign [dict get $geometry channel_east] channel_left channel_right
set step 0.384
set first [expr {($channel_left + $channel_right) / 2 - ([llength $north_ports] - 1) * $step / 2}]
set index 0
foreach name $north_ports {
  set x [cwl_track [expr {$first + $index * $step}] 0.012 0.048]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.24} \
    -force_to_die_boundary
  incr index
}

# Check that every port has a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
