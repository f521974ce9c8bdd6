source flow/khdr_top/settings.tcl
read_db $build/2_pins.odb
source flow/khdr_top/load.tcl
read_sdc $sdc

# rows inside a partition's halo are cut, which keeps cells out of it
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $block_halo \
  -halo_width_y $block_halo

write_db $build/3_taps.odb
write_def $build/3_taps.def
