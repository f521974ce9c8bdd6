# The changed level's final database, DEF, netlist and parasitics, from the spliced DEF, with the base's final reports
set level $env(ECO_LEVEL)
set eco $env(ECO_OUT)
source flow/$level/settings.tcl
if {$level eq "khdr_top"} {
  set abstract $env(ECO_PART_VIEWS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "khdr_top"} {
  read_lef $abstract/$block_master.lef
} else {
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}
source flow/$level/load.tcl
read_def $eco/spliced.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# a DEF keeps no dont_touch: the spare gates, ties and tie nets get it back, the spare flops stay free as in the base
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set final $eco/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/$level.v

# what the router leaves, and legal placement
file mkdir $eco/reports
detailed_route -check_only -output_drc $eco/reports/final_drc.rpt
set channel [open $eco/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
check_placement -verbose

# timing with extracted parasitics at both corners in the functional mode
if {$level eq "khdr_top"} {
  source flow/khdr_top/rc.tcl
} else {
  source $platform/setRC.tcl
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $eco/reports/final_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $eco/reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/reports/final_electrical.txt

# the changed paths: through each spare that the change uses
set spares [get_cells -quiet [lmap name [split [string trim [exec cut -f 2 $eco/edits.tsv]] \n] {
  expr {[string match spare_c* $name] ? $name : [continue]}
}]]
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -through $spares -group_path_count 12 -digits 1 > $eco/reports/changed_setup_$corner.txt
  report_checks -path_delay min -corner $corner -through $spares -group_path_count 12 -digits 1 > $eco/reports/changed_hold_$corner.txt
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "router violations: $violations"
if {$violations} {
  error "$violations router violations in the final database"
}
