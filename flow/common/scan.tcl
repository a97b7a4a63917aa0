# Scan insertion

# Find the net of a port, making one when the port has none
proc cwl_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "Port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Swap each plain flop for the scan flop of the same size and Vt. The scan
# flop has only QN, like the flop it replaces, so the netlist keeps its nets.
proc cwl_scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [cwl_port_net scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        error "No scan twin for [$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "Replaced $replaced flops by scan flops"
}

# Chains per level, and flops that may not end a chain: a synchronizer's
# first stage would carry a metastable value onto scan_out.
set ::cwl_scan_chains 8
set ::cwl_scan_no_end {*u_sync*first_stage*}
set ::cwl_scan_buffer BUFx2_ASAP7_75t_R

# Remove a constant driver and the buffers behind it once nothing reads them
proc cwl_remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Centre of an instance, in database units
proc cwl_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops of one band west to east in columns, going up and down in turn
proc cwl_snake {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [cwl_centre $flop] x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Order the flops of one band along the snake, one clock net after another
# in the order that the snake reaches them. A chain that hops between gated
# trees at every flop needs hold buffers for the skew between the trees.
proc cwl_scan_order {flops column_width} {
  set nets [dict create]
  foreach flop [cwl_snake $flops $column_width] {
    dict lappend nets [[[$flop findITerm CLK] getNet] getName] $flop
  }
  return [concat {*}[dict values $nets]]
}

# Split the scan flops into horizontal bands of equal count, one chain each,
# and stitch every chain from scan_in[k] to scan_out[k]
proc cwl_scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [cwl_centre $inst] 1] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set count [llength $flops]
  set chains $::cwl_scan_chains
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [cwl_scan_order [lrange $flops $first $last] [expr {5 * $dbu}]]

    # Keep a synchronizer's first stage off the end
    set end [lindex $members end]
    foreach pattern $::cwl_scan_no_end {
      if {[llength $members] > 1 && [string match $pattern [$end getName]]} {
        set members [lreplace $members end-1 end $end [lindex $members end-1]]
      }
    }

    # Link scan_in, the flops and scan_out. A chain that starts at a port
    # takes it through a buffer beside the first flop.
    set previous [cwl_port_net "scan_in\[$chain\]"]
    if {[llength [$previous getBTerms]] > 0} {
      set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cwl_scan_buffer] "scan_in_buffer_$chain"]
      lassign [cwl_centre [lindex $members 0]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $input
      set previous $input
    }
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # Drive scan_out through a buffer beside the last flop, so that the port
    # does not load the functional net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    cwl_remove_dead_driver $old
    set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cwl_scan_buffer] "scan_out_buffer_$chain"]
    lassign [cwl_centre [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $port connect $output
    puts "Chain $chain: [llength $members] flops"
  }
}
