# Partition placement of the top

read_db $::env(HANDOFF_TOP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output [open $::env(HANDOFF_PLACEMENT) w]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box {shape} {
  return [join [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {microns $value}] "\t"]
}

# List each block instance with its place, and the pins that the top connects
set masters {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  dict set masters [$master getName] $master
  puts $output [join [list instance [$instance getName] [$master getName] [$instance getOrient] \
    [$instance getPlacementStatus] [box [$instance getBBox]]] "\t"]
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      puts $output [join [list connected [$instance getName] [[$pin getMTerm] getName] [$net getName]] "\t"]
    }
  }
}

# List each block master's size and pin shapes as the top read them
dict for {name master} $masters {
  puts $output [join [list master $name [microns [$master getWidth]] [microns [$master getHeight]]] "\t"]
  foreach terminal [$master getMTerms] {
    puts $output [join [list pin $name [$terminal getName] [$terminal getIoType] [$terminal getSigType]] "\t"]
    foreach pin [$terminal getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        puts $output [join [list shape $name [$terminal getName] [$layer getName] [box $shape]] "\t"]
      }
    }
  }
}
close $output
puts "handoff: placement of [dict size $masters] block masters in $::env(HANDOFF_PLACEMENT)"
