source flow/khdr_part/settings.tcl
read_db $build/12_groute.odb
source flow/khdr_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
detailed_route -output_drc $build/reports/droute_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $build/13_droute.odb
write_def $build/13_droute.def
