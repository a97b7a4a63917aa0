# Top floorplan geometry

# Plan figures in um
set ::cwl_west_strip 5.0
set ::cwl_channel 12.0
set ::cwl_margin_y 2.16
set ::cwl_core_margin 1.08
set ::cwl_min_east_strip 15.0
set ::cwl_site_width 0.054
set ::cwl_row_height 0.27
set ::cwl_partition_step 0.432

proc cwl_snap {value step} {
  return [format %.3f [expr {round(ceil($value / $step - 1e-6)) * $step}]]
}

# Snap down, so that a channel never grows past its planned width
proc cwl_snap_down {value step} {
  return [format %.3f [expr {round(floor($value / $step + 1e-6)) * $step}]]
}

proc cwl_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the libraries"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the partitions by their masters
proc cwl_partitions {} {
  set gather [get_cells -filter "ref_name == cwl_gather"]
  set lanes [get_cells -filter "ref_name == cwl_lane"]
  if {[llength $gather] != 1 || [llength $lanes] != 4} {
    error "expected one cwl_gather and four cwl_lane instances"
  }
  set names {}
  foreach lane $lanes {
    lappend names [get_full_name $lane]
  }
  return [list [get_full_name $gather] [lsort -dictionary $names]]
}

# Compute the outline and every partition's place from the masters' sizes
proc cwl_geometry {} {
  lassign [cwl_master_size cwl_gather] gather_width gather_height
  lassign [cwl_master_size cwl_lane] lane_width lane_height
  set site $::cwl_site_width
  set row $::cwl_row_height
  set channel $::cwl_channel

  # Size the height from the taller column, then the width at 2:1
  set lanes_height [expr {2 * $lane_height + $channel}]
  set stack_height [expr {max($gather_height, $lanes_height)}]
  set die_height [cwl_snap [expr {$stack_height + 2 * $::cwl_margin_y}] $row]
  # Keep each partition's x on both the site grid and the M5 track grid, so
  # that its M5 pins (clk) fall on the top's tracks and the router can reach
  # them
  set column_step $::cwl_partition_step
  set gather_x [cwl_snap $::cwl_west_strip $column_step]
  set near_x [cwl_snap_down [expr {$gather_x + $gather_width + $channel}] $column_step]
  set far_x [cwl_snap_down [expr {$near_x + $lane_width + $channel}] $column_step]
  set needed_width [expr {$far_x + $lane_width + $::cwl_min_east_strip}]
  set die_width [cwl_snap [expr {2 * $die_height}] $site]
  if {$die_width < $needed_width} {
    puts "Warning: the partitions need [format %.1f $needed_width] um, more than twice the height"
    set die_width [cwl_snap $needed_width $site]
  }

  # Centre each column vertically
  set gather_y [cwl_snap [expr {($die_height - $gather_height) / 2}] $row]
  set south_y [cwl_snap [expr {($die_height - $lanes_height) / 2}] $row]
  set north_y [cwl_snap_down [expr {$south_y + $lane_height + $channel}] $row]

  # Lane n sits in column n / 2, north for even n
  lassign [cwl_partitions] gather lanes
  set places [dict create $gather [list $gather_x $gather_y R0]]
  foreach lane $lanes {
    if {![regexp {(\d+)$} $lane -> number]} {
      error "lane $lane has no number"
    }
    set x [expr {$number / 2 == 0 ? $near_x : $far_x}]
    if {$number % 2 == 0} {
      dict set places $lane [list $x $north_y MX]
    } else {
      dict set places $lane [list $x $south_y R0]
    }
  }

  set margin $::cwl_core_margin
  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]] \
    places $places \
    channel_east [list [expr {$gather_x + $gather_width}] $near_x]]
}
