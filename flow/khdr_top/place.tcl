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

# The ingress is held at the west end, beside its pins and short of the first partitions' header bus pins, whose wires
# cross the spine there. Left free, the placer spread it over those wires once its lines passed their gates, and the
# spine went over its routing reserve.
proc pin_west_end {inst pattern} {
  tcl::mathfunc::min {*}[lmap iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    [$iterm getBBox] xMin
  }]
}
set west_end [expr {min([pin_west_end [$block findInst u_part0] hb_*], [pin_west_end [$block findInst u_part4] hb_*])}]
set west_region [odb::dbRegion_create $block west_end]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [[$block getCoreArea] xMin] $spine_bottom $west_end $spine_top
set west_group [odb::dbGroup_create $west_region west_end]
foreach inst [$block getInsts] {
  if {[lsearch -glob $west_end_units [lindex [split [$inst getName] .] 0]] >= 0} {
    $west_group addInst $inst
  }
}
puts "[llength [$west_group getInsts]] cells in the west end of the spine, up to [ord::dbu_to_microns $west_end] um"

# the ring hops between neighbouring partitions run along the spine's edge, from one partition's ring_o pins to the next
# one's ring_i pins, with the free links from the pf_ pins just west of ring_o beside them on their way east, and the
# placer keeps cells from beside them, since their own wires overflowed the rows there
# the blockages are soft, because taps stand in those rows
proc pin_span {inst pattern} {
  set boxes [lmap iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    $iterm getBBox
  }]
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
}
set depth [ord::microns_to_dbu $ring_keepout]
set ring_keepouts {}
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set from [lindex [pin_span [$block findInst u_part$west] pf_*] 0]
  set to [lindex [pin_span [$block findInst u_part$east] ring_i_*] 1]
  if {$west < 4} {
    set blockage [odb::dbBlockage_create $block $from $spine_bottom $to [expr {$spine_bottom + $depth}]]
  } else {
    set blockage [odb::dbBlockage_create $block $from [expr {$spine_top - $depth}] $to $spine_top]
  }
  $blockage setSoft
  lappend ring_keepouts $blockage
}

# The count router is the densest logic in the spine, and the congested gcells of the first route lay in and beside it.
# Its cells are placed a site apart, so that its own wires and the header bus trunk beside it keep within the reserve.
set router_cells [lmap inst [$block getInsts] {
  if {![string match u_count_router.* [$inst getName]]} continue
  $inst getName
}]
set_placement_padding -instances $router_cells -left 1 -right 1

# congestion is judged against the same reserve as in global routing
set_global_routing_layer_adjustment $signal_layers [expr {1.0 - $routing_derate}]
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing_target -density $place_density

# the region is dropped once the cells are spread, because it kept the buffers of later steps out of the east end and
# packed them into the channels beside it
set_placement_padding -instances $router_cells -left 0 -right 0
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
odb::dbGroup_destroy $west_group
odb::dbRegion_destroy $west_region

# The repair steps after this one put about 600 buffers into the keepouts, whose wires took the rows beside the ring
# hops over the reserve again, so the keepouts turn hard once the cells are spread. Each row of a keepout is cut
# around the taps that stand in it, since a fixed cell may not lie under a hard blockage.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach keepout $ring_keepouts {
  set box [$keepout getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set taken {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![$inst isFixed] || [[$inst getMaster] isBlock] || [$cell yMax] <= $y || [$cell yMin] >= $y + $row_height
          || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
        continue
      }
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      if {[lindex $span 0] > $x} {
        odb::dbBlockage_create $block $x $y [lindex $span 0] [expr {$y + $row_height}]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$box xMax]} {
      odb::dbBlockage_create $block $x $y [$box xMax] [expr {$y + $row_height}]
    }
  }
}

write_db $build/6_place.odb
write_def $build/6_place.def
