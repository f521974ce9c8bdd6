source flow/khdr_part/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
source flow/khdr_part/load.tcl
read_verilog $netlist
link_design khdr_part
read_sdc $sdc

# outline on whole rows and sites
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / $row_height) * $row_height}]
set margin [expr {round($core_margin / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
