source flow/khdr_top/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract/$block_master.lef
source flow/khdr_top/load.tcl
read_verilog $netlist
link_design khdr_top
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set master [$db findMaster $block_master]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]

# spine height from its wires and cells
set tracks_per_micron 0.0
foreach layer $spine_layers {
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [[$tech findLayer $layer] getPitch]]}]
}
set wiring_height [expr {$spine_wires / ($tracks_per_micron * $routing_derate)}]
# The payload inputs' gates are placed beside their partition pins on the outer edges, not in the spine.
set edge_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^pay\d_} [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set edge_cells [[$iterm getInst] getName] 1
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && ![dict exists $edge_cells [$inst getName]]} {
    set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  }
}
set spine_length [expr {4 * $block_width + 3 * $channel}]
set logic_height [expr {$cell_area * $layout_growth / ($spine_length * $spine_logic_density)}]
set spine_height [expr {ceil(($wiring_height + $logic_height) / $row_height) * $row_height}]
# the outline joined the limits at the RTL freeze, so a larger netlist keeps that spine and packs its cells denser
set spine_height [expr {min($spine_height, $frozen_spine_height)}]

# die from partitions, channels and spine
# place_macro puts a block's x on the 48 nm track grid
set macro_grid 0.048
set column_pitch [expr {floor(($block_width + $channel) / $macro_grid) * $macro_grid}]
set edge_x [expr {floor($channel / $macro_grid) * $macro_grid}]
set edge_y [expr {floor($channel / $row_height) * $row_height}]
set width [expr {2 * $edge_x + 3 * $column_pitch + $block_width}]
set height [expr {2 * $edge_y + 2 * ceil($block_height / $row_height) * $row_height + $spine_height}]
puts [format "partition %.3f x %.3f um, spine %.2f um (wires %.2f, cells %.1f um2 in %.2f), die %.3f x %.3f um" \
  $block_width $block_height $spine_height $wiring_height $cell_area $logic_height $width $height]
puts "[dict size $edge_cells] payload gates left out of the spine's cells"

set margin [expr {round($core_margin / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# south row R0, north row mirrored
set north_y [expr {$height - $edge_y - $block_height}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set inst [$block findInst u_part$pipe]
  set x [expr {$edge_x + ($pipe % 4) * $column_pitch}]
  if {$pipe < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# channels as placed
set boxes [lmap pipe {0 1 2 3 4 5 6 7} {[$block findInst u_part$pipe] getBBox}]
set gaps {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set first [lindex $boxes [lindex $row 0]]
  set last [lindex $boxes [lindex $row end]]
  lappend gaps [microns [$first xMin]] [microns [expr {[[$block getDieArea] xMax] - [$last xMax]}]]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend gaps [microns [expr {[[lindex $boxes $east] xMin] - [[lindex $boxes $west] xMax]}]]
  }
}
lappend gaps [microns [[lindex $boxes 0] yMin]] [microns [expr {[[$block getDieArea] yMax] - [[lindex $boxes 4] yMax]}]]
set spine [microns [expr {[[lindex $boxes 4] yMin] - [[lindex $boxes 0] yMax]}]]
foreach inst [lmap pipe {0 1 2 3 4 5 6 7} {$block findInst u_part$pipe}] {
  set box [$inst getBBox]
  puts [format "partition %-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts [format "channels %.3f to %.3f um, spine %.3f um" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $spine]
if {[tcl::mathfunc::max {*}$gaps] > $channel + 1e-3} {
  error "a channel is wider than $channel um"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
