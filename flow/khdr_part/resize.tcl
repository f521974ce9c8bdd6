source flow/khdr_part/settings.tcl
read_db $build/8_scan_stitch.odb
source flow/khdr_part/load.tcl
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
repair_design
detailed_placement

# spare cells, on free sites once the design's cells are legalized
source scripts/spares.tcl
global_connect
check_placement -verbose

# timing at both corners, with ideal clocks
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end > $build/reports/setup_ends_ss.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 -fields {slew cap fanout} > $build/reports/setup_ss.txt
report_checks -path_delay max -corner ff -group_path_count 10 -digits 1 > $build/reports/setup_ff.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.txt
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# cells by threshold voltage, and utilization counting cells, taps and macros
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "utilization %.1f%% of %.1f um2" [expr {100 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}] \
  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]

write_db $build/9_resize.odb
write_def $build/9_resize.def
