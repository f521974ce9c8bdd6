source flow/khdr_top/settings.tcl
read_db $build/5_scan_swap.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the free merge and ring station are held at the east end of the spine, beside their pins, because the placer alone
# draws them to the middle
set block [ord::get_db_block]
set east [[$block findInst u_part3] getBBox]
set spine_bottom [$east yMax]
set spine_top [[[$block findInst u_part7] getBBox] yMin]
set region [odb::dbRegion_create $block east_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {([$east xMin] + [$east xMax]) / 2}] $spine_bottom [[$block getCoreArea] xMax] $spine_top
set group [odb::dbGroup_create $region east_end]
foreach inst [$block getInsts] {
  if {[lsearch -glob $east_end_units [lindex [split [$inst getName] .] 0]] >= 0} {
    $group addInst $inst
  }
}
puts "[llength [$group getInsts]] cells in the east end of the spine"

global_placement -timing_driven -density $place_density

write_db $build/6_place.odb
write_def $build/6_place.def
