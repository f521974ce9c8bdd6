source flow/khdr_part/settings.tcl
read_db $build/11_repair.odb
source flow/khdr_part/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect
check_placement -verbose

# timing on the global routes in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $build/reports/groute_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/groute_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.txt
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/12_groute.odb
write_def $build/12_groute.def
