# Partition placement

source $::env(CWL_TOP_FLOW)/geometry.tcl

# Place and fix each partition at its planned corner
set geometry [cwl_geometry]
dict for {name place} [dict get $geometry places] {
  lassign $place x y orientation
  puts "Placing $name at $x $y $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
