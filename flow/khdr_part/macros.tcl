source flow/khdr_part/settings.tcl
read_db $build/1_floorplan.odb
source flow/khdr_part/load.tcl
read_sdc $sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# onto the site grid, rightward and downward, so that gaps never shrink below what was asked
proc put {inst x y orientation} {
  global site_width row_height
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# the two macros of a bank share their address, so a bank is found by the net on addr_in[0]
set banks {}
foreach inst [instances_of fakeram_256x128] {
  dict lappend banks [[$inst findITerm {addr_in[0]}] getNet] $inst
}
if {[dict size $banks] != 2 || [llength [concat {*}[dict values $banks]]] != 4} {
  error "expected two banks of two fakeram_256x128, found [dict size $banks] address nets"
}
set banks [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $banks]]

# each bank faces its two macros across a channel, pins inward, west bank first
set sram_master [[lindex $banks 0 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_bottom [expr {$core_bottom + ($core_top - $core_bottom - $sram_height) / 2}]
set west_left [expr {$core_left + $macro_edge_gap}]
set east_left [expr {$core_right - $macro_edge_gap - 2 * $sram_width - $bank_channel}]
foreach bank $banks left [list $west_left $east_left] {
  lassign $bank first second
  put $first $left $sram_bottom MY
  put $second [expr {$left + $sram_width + $bank_channel}] $sram_bottom R0
}

# label and count tables along the spine edge, west side of the middle column, pins facing east
set label [instances_of fakeram7_64x28]
set counts [instances_of fakeregfile_128x64]
if {[llength $label] != 1 || [llength $counts] != 1} {
  error "expected one fakeram7_64x28 and one fakeregfile_128x64, found [llength $label] and [llength $counts]"
}
set column_left [expr {[ord::dbu_to_microns [[[lindex $banks 0 1] getBBox] xMax]] + $macro_halo}]
put $label $column_left [expr {$core_top - $macro_edge_gap - [ord::dbu_to_microns [[$label getMaster] getHeight]]}] MY
set label_bottom [ord::dbu_to_microns [[$label getBBox] yMin]]
put $counts $column_left [expr {$label_bottom - $macro_halo - [ord::dbu_to_microns [[$counts getMaster] getHeight]]}] MY

foreach inst [concat {*}$banks $label $counts] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-22s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

write_db $build/2_macros.odb
write_def $build/2_macros.def
