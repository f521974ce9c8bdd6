source flow/khdr_part/settings.tcl
read_db $build/3_pins.odb
source flow/khdr_part/load.tcl
read_sdc $sdc

# rows inside a macro's halo are cut, which keeps cells out of it
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build/4_taps.odb
write_def $build/4_taps.def
