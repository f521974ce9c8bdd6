source flow/khdr_part/settings.tcl
read_db $build/4_taps.odb
source flow/khdr_part/load.tcl
read_sdc $sdc

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6, whose M6 straps are the partition's supply pins
# the M2 rails halve the rail resistance, and give the stacked V1 cuts the M2 end-cap that the deck's V1.S.3 wants
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' supply pins run on M4, reached by M5 straps over each macro
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# the label and count tables are narrow or short and meet few M6 straps, so their M5 straps are denser
define_pdn_grid -name tables -macro -cells {fakeregfile_128x64 fakeram7_64x28} -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid tables -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $table_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

write_db $build/5_grid.odb
write_def $build/5_grid.def
