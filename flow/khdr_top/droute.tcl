source flow/khdr_top/settings.tcl
read_db $build/11_groute.odb
source flow/khdr_top/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source flow/khdr_top/hold_offset.tcl

source flow/khdr_top/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $build/reports/droute_drc.rpt {*}$route_args -verbose 1

# repair on extracted parasitics, with the scan controls free as before the routes
# the tree's latencies shift by tens of ps from the estimate to extraction, which took the partitions' payload registers
# later than the top's mean arrival at FF and failed hold at their inputs
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
top_routed_repair $routed_setup_margin $routed_hold_margin [list -ext_model_file $platform/rcx_patterns.rules] $route_args

write_db $build/12_droute.odb
write_def $build/12_droute.def
