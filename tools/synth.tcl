lassign $argv top sdc out_dir threads
set rtl_files [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# slow corner, RVT first so that it sets the units, macros last
foreach vt {RVT LVT SLVT} {
  foreach {family release} {SEQ 220123 SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}

# the kit's smallest cells are barred for pin access, and scan flops come in at layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DFFHQx4* DHL* DLL*}

# one register a source bit, stored in the same polarity, for the register checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells by module in a flat netlist
set_keep_hierarchy -all -across

set_reset_inputs {rst_n ring_rst_n}
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# cells and area by instance of the top
set units {}
foreach cell [get_cells *] {
  set unit [expr {[regexp {^([^./]+)[./]} [get_full_name $cell] -> head] ? $head : "(top)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0}
  }
  lassign [dict get $units $unit] count area
  dict set units $unit [list [incr count] [expr {$area + [get_property $cell area]}]]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-24s %8s %10s" unit cells area_um2]
set all_cells 0
set all_area 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area
  puts $report [format "%-24s %8d %10.1f" $unit $count $area]
  incr all_cells $count
  set all_area [expr {$all_area + $area}]
}
puts $report [format "%-24s %8d %10.1f" total $all_cells $all_area]
close $report
write_netlist -flat -paths $out_dir/$top.v
