source flow/khdr_part/settings.tcl
read_db $build/6_scan_swap.odb
source flow/khdr_part/load.tcl
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

write_db $build/7_place.odb
write_def $build/7_place.def
