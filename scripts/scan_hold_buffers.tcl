# Hold buffers on the scan chains

proc fail {text} {
  puts "scan_hold: FAIL $text"
  exit 1
}

if {![info exists ::env(SCAN_DB)] || ![file readable $::env(SCAN_DB)]} {
  fail "SCAN_DB does not name a readable database"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
puts "scan_hold: [$block getName] from $::env(SCAN_DB), $chains chains"

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# Find the clock gate above a flop, through the tree's buffers and inverters
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# Walk each chain from scan_out back to scan_in. Every cell between two
# scan flops must be a buffer or an inverter; hold buffers are the ones that
# repair named hold*. A link between flops under different clock gates (or
# one gated and one not) counts as crossing.
set total 0
set total_crossing 0
puts [format "%-6s %6s %6s %6s %6s %9s %9s" chain flops hold other worst crossing on_those]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or open"
  }
  set net [$port getNet]
  set flops 0
  set hold 0
  set other 0
  set link 0
  set worst 0
  set next "NULL"
  set crossing 0
  set crossing_hold 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $chain stops at net [$net getName] before scan_in\[$chain\]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set worst [expr {max($worst, $link)}]
      if {$next ne "NULL" && [gate_of $inst] ne [gate_of $next]} {
        incr crossing
        incr crossing_hold $link
      }
      set next $inst
      set link 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      if {[string match hold* [$inst getName]]} {
        incr hold
        incr link
      } else {
        incr other
      }
      set net "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } else {
      fail "chain $chain passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      fail "chain $chain is open at [$inst getName]"
    }
  }
  if {$flops == 0} {
    fail "chain $chain holds no scan flop"
  }
  set worst [expr {max($worst, $link)}]
  puts [format "%-6d %6d %6d %6d %6d %9d %9d" $chain $flops $hold $other $worst $crossing $crossing_hold]
  incr total $hold
  incr total_crossing $crossing
}
puts "scan_hold: $total hold buffers on $chains chains, $total_crossing links crossing clock gates"
