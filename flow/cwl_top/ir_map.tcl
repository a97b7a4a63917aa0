# Static IR drop of the top

set odb_file $::env(CWL_IR_ODB)
set power_file $::env(CWL_IR_POWER)
set out $::env(CWL_IR_OUT)
set limit_pct [expr {[info exists ::env(CWL_IR_LIMIT)] ? $::env(CWL_IR_LIMIT) : 1.4}]
set supply 0.7
file mkdir $out
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give M8 and M9 the sheet resistance of M7. The platform leaves both at
# zero, and sign-off counts them at M7's value.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_ohms
}
puts "Sheet resistance of M7 to M9: $m7_ohms ohm"

# Read the workload's power of each instance
set watts [dict create]
set stream [open $power_file]
gets $stream header
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $stream

# Give each partition its own run's power, as the workload leaves it out
set block_mw [dict create {*}[string map {= " "} $::env(CWL_IR_BLOCK_MW)]]
set partition_watts 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $block_mw $master]} {
      error "no power given for partition $master"
    }
    set value [expr {1e-3 * [dict get $block_mw $master]}]
    dict set watts [string map {\\ {}} [$inst getName]] $value
    set partition_watts [expr {$partition_watts + $value}]
  }
}
set own_watts [expr {-$partition_watts}]
dict for {name value} $watts {
  set own_watts [expr {$own_watts + $value}]
}

# Scale the own cells found here to the own total, since a placed top has
# no clock tree or hold buffers yet
set found_watts 0.0
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    lappend found $inst [dict get $watts $name]
    if {![[$inst getMaster] isBlock]} {
      set found_watts [expr {$found_watts + [dict get $watts $name]}]
    }
  }
}
if {$found_watts <= 0} {
  error "no own cell of $odb_file has a power in $power_file"
}
set scale [expr {$own_watts / $found_watts}]
puts [format "Power %.1f mW: partitions %.1f mW, own cells %.2f mW (found %.2f mW, scaled by %.3f)" \
  [expr {1e3 * ($partition_watts + $own_watts)}] [expr {1e3 * $partition_watts}] \
  [expr {1e3 * $own_watts}] [expr {1e3 * $found_watts}] $scale]
foreach {inst value} $found {
  if {![[$inst getMaster] isBlock]} {
    set value [expr {$value * $scale}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $value
}

# Solve each supply, fed over its pins on the top layer
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

  # Find the worst pin in the solver's own file
  set stream [open $out/$net.voltage.csv]
  gets $stream header
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s drop/%s: %.3f %% (at most %s), %.1f mV at %s" $verdict $net $pct $limit_pct \
    [expr {1e3 * $worst}] $where]
}
if {$failed} {
  puts "IR estimate: over $limit_pct %"
  exit 1
}
puts "IR estimate: within $limit_pct %"
