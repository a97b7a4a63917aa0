# Top scan chain stitching, after global placement

source $::env(CWL_FLOW)/common/scan.tcl

# Keep the reset synchronizer's first stage off a chain's end too
lappend ::cwl_scan_no_end {*reset_sync*first_stage*}

# Find the partition whose scan outputs feed no other partition
proc cwl_last_partition {} {
  set last {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm "scan_out\[0\]"] getNet]
    set feeds 0
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
          set feeds 1
        }
      }
    }
    if {!$feeds} {
      lappend last $inst
    }
  }
  if {[llength $last] != 1} {
    error "expected one partition at the end of the scan chains, found [llength $last]"
  }
  return [lindex $last 0]
}

# Start chain k at the last partition's scan_out[k] instead of the port, so
# that the chain runs through the gather and the lanes before the top's flops.
set ::cwl_chain_tail [cwl_last_partition]
puts "Top chains start after [$::cwl_chain_tail getName]"
rename cwl_port_net cwl_block_port_net
proc cwl_port_net {name} {
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
    return [cwl_block_port_net $name]
  }
  set pin [$::cwl_chain_tail findITerm "scan_out\[$chain\]"]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$::cwl_chain_tail getName]_scan_out_$chain"]
    $pin connect $net
  }
  return $net
}

# Snake each band east to west instead, so that a chain runs from the last
# lane's east edge and ends near the scan_out pins above the channel east of
# the gather.
rename cwl_snake cwl_snake_west_to_east
proc cwl_snake {flops column_width} {
  return [lreverse [cwl_snake_west_to_east $flops $column_width]]
}

cwl_scan_stitch
