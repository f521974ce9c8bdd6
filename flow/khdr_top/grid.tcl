source flow/khdr_top/settings.tcl
read_db $build/3_taps.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1, straps on M3, M8 and M9
# the rails rise only to M3, since a via stack at every rail up to M5 would block M2 and M4 tracks of the spine's east-west
# wires at each strap
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -spacing $m3_strap_spacing -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M3}

# vias above M6 at a wider cut pitch, since the default arrays break the kit's via spacing there
# the stacks from M3 to M8 are held to one row of cuts, because stacks as tall as the M8 strap take about 30 M4 and 25 M6
# tracks each and overflowed the spine under every M8 strap that crosses it
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch {0.34 0.08} -max_rows $m3_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 supply pins from the M9 straps
# an abstract from before the partition's grid has no supply pins, and its partitions stay unconnected
set supplies [lsearch -all -inline -regexp [lmap mterm [[[ord::get_db] findMaster $block_master] getMTerms] {$mterm getSigType}] {POWER|GROUND}]
if {[llength $supplies]} {
  define_pdn_grid -name partitions -macro -cells $block_master -voltage_domains CORE -halo [lrepeat 4 $block_halo]
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08}
} else {
  puts "WARNING: the $block_master abstract has no supply pins, so the partitions are left off the grid"
}

pdngen

write_db $build/4_grid.odb
write_def $build/4_grid.def
