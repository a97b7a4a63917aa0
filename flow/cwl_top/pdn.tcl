# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps of the top's own rows, with M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Feed every partition pin from an M7 strap of its net every 5.4 um, and
# each M7 strap from M8 every 5.4 um, since the partitions draw 178 mW through
# M7 alone. M8 and M9 carry no signals. Their pairs stand 1 um apart, as the
# deck wants beside edges over 1 um long.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts, since pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the partitions' M6 supply pins. The halo above and
# below a partition is half the rows' halo, so that the M5 straps reach the
# rails next to it, and the two rows between the gather and the core edge get
# M5 and M6 straps of both nets.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $partition_masters [$master getName]] < 0} {
    lappend partition_masters [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
  -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
