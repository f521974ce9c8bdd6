source flow/khdr_top/settings.tcl
read_db $build/9_cts.odb
source flow/khdr_top/load.tcl

# port delays count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source flow/khdr_top/hold_offset.tcl

# the scan enable and test mode are left free here, so that shift paths get hold repair at the functional period
unset_case_analysis [get_ports {scan_en test_mode}]

source flow/khdr_top/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

top_reach_settings $area_per_period
top_repair_settings

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
top_hold_repair $hold_margin $hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose

# timing at both corners in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $build/reports/repair_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/repair_hold_ff.txt
report_checks -path_delay min -corner ss -group_path_count 20 -digits 1 > $build/reports/repair_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/repair_electrical.txt
top_failing_paths $build/reports/repair_failing_ss.tsv
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/10_repair.odb
write_def $build/10_repair.def
