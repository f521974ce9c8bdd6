source flow/khdr_part/settings.tcl
read_db $build/12_groute.odb
source flow/khdr_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $build/reports/droute_drc.rpt {*}$route_args -verbose 1

# hold on extracted parasitics, with the scan controls free as in the repair stages
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
part_routed_repair $routed_hold_margin [list -ext_model_file $platform/rcx_patterns.rules] $route_args

write_db $build/13_droute.odb
write_def $build/13_droute.def
