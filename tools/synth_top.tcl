lassign $argv top sdc out_dir threads block block_lef block_lib
set rtl_files [lrange $argv 7 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# slow corner, RVT first so that it sets the units
foreach vt {RVT LVT SLVT} {
  foreach {family release} {SEQ 220123 SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${release}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $block_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $block_lef

# cell rules of the partition; scan flops come in at layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DFFHQx4* DHL* DLL*}

# one register a source bit, stored in the same polarity, for the register checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across

set_reset_inputs {rst_n ring_rst_n}
read_rtl -top $top -blackbox $block $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 8 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# cells by unit of the top
set units {}
foreach cell [get_cells *] {
  set unit [expr {[regexp {^([^./]+)[./]} [get_full_name $cell] -> head] ? $head : "(top)"}]
  if {[get_property $cell ref_name] eq $block} {
    set unit "($block)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0}
  }
  lassign [dict get $units $unit] count area
  dict set units $unit [list [incr count] [expr {$area + [get_property $cell area]}]]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-24s %8s %10s" unit cells area_um2]
set own_cells 0
set own_area 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area
  puts $report [format "%-24s %8d %10.1f" $unit $count $area]
  if {$unit ne "($block)"} {
    incr own_cells $count
    set own_area [expr {$own_area + $area}]
  }
}
puts $report [format "%-24s %8d %10.1f" "own logic" $own_cells $own_area]
close $report
write_netlist -flat -paths $out_dir/$top.v
