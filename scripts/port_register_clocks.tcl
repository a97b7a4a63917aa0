# Port register clock arrival against the mean, one corner a session

proc fail {text} {
  puts "port_clocks: FAIL $text"
  exit 1
}

foreach name {CLOCKS_DB CLOCKS_SDC CLOCKS_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCKS_CORNER)
set suffix [dict get {SS SS TT TT FF FF} $corner]

# Read the libraries of the corner, every Vt, then the macros' own
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
  }
}
if {[info exists ::env(CLOCKS_LIBS)]} {
  foreach library $::env(CLOCKS_LIBS) {
    read_liberty $library
  }
}
read_db $::env(CLOCKS_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)

# Take extracted parasitics where there are some, else estimate them as the
# flow does, with clock wires on M5
if {[info exists ::env(CLOCKS_SPEF)]} {
  read_spef $::env(CLOCKS_SPEF)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated"
}
puts "port_clocks: $::env(CLOCKS_DB), $parasitics parasitics, $corner"

# Collect every register's latency, midway between early and late
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  fail "no register is clocked by clk"
}
set times [dict create]
dict for {pin corners} [dict get $latencies clk] {
  set name [string map {\\ ""} [sta::get_full_name [$pin instance]]]
  dict set times $name [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set values [dict values $times]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "port_clocks: %d registers, mean %.1f ps, %.1f to %.1f ps" [llength $values] $mean \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Find the registers on port paths: through buffers and inverters from an
# input to a D pin, and from an output back to a register through at most
# one other cell, the output mux
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc walk {net direction others} {
  global port_registers
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "down" && [$iterm isInputSignal]} {
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [string map {\\ ""} [$inst getName]] 1
        }
      } elseif {[is_buffer $inst]} {
        walk [[$inst findITerm Y] getNet] down $others
      }
    } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        dict set port_registers [string map {\\ ""} [$inst getName]] 1
        continue
      }
      set left [expr {[is_buffer $inst] ? $others : $others - 1}]
      if {$left < 0} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          walk [$input getNet] up $left
        }
      }
    }
  }
}
set port_registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    walk $net down 0
  } else {
    walk $net up 1
  }
}

# Report each unit's port registers against the mean
set units [dict create]
dict for {name unused} $port_registers {
  if {![dict exists $times $name]} {
    continue
  }
  regexp {^([^.]+)} $name unit
  dict lappend units $unit [expr {[dict get $times $name] - $mean}]
}
if {![dict size $units]} {
  fail "no port register found"
}
set all {}
dict for {unit offsets} $units {
  set all [concat $all $offsets]
  puts [format "port_clocks:   %-22s %4d registers  %+6.1f to %+6.1f ps" $unit [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts [format "port_clocks: %d port registers, %+.1f to %+.1f ps from the mean" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
