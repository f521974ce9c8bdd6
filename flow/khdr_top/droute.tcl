source flow/khdr_top/settings.tcl
read_db $build/11_groute.odb
source flow/khdr_top/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source flow/khdr_top/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
detailed_route -output_drc $build/reports/droute_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $build/12_droute.odb
write_def $build/12_droute.def
