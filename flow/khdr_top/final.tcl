source flow/khdr_top/settings.tcl
read_db $build/13_fill.odb
source flow/khdr_top/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the database and DEF are written ahead of extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_db $final/khdr_top.odb
write_def $final/khdr_top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/khdr_top.v

# what the router leaves, and legal placement
file mkdir $build/reports
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set channel [open $build/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
check_placement -verbose

# timing with extracted parasitics at both corners in the functional mode
source flow/khdr_top/rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/khdr_top.spef
read_spef $final/khdr_top.spef
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $build/reports/final_setup_ss.txt
report_checks -path_delay min -corner ss -group_path_count 20 -digits 1 > $build/reports/final_hold_ss.txt
report_checks -path_delay max -corner ff -group_path_count 10 -digits 1 > $build/reports/final_setup_ff.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_clock_skew > $build/reports/final_skew.txt
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# cells by threshold voltage, with taps and without fillers or partitions
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "top cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), %.1f um2 with taps" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $area]
puts "router violations: $violations"
if {$violations} {
  error "$violations router violations in the final database"
}
