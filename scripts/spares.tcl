# Spare cells for changes in metal, sourced by each level's placement stage once the design's own cells are placed and
# legalized. The spares then take free sites near their clusters' points, and no cell of the design moves for them, so
# that the clock tree and the repairs after this stage see the design's placement as it would be without spares. It finds the level's standard-cell area and logic by query and needs
# these settings of the level:
#   spare_pitch   {x y} tile size in um; every tile whose rows are at least spare_min_free free gets a cluster
#   spare_origin  {x y} corner of the tiling in um
#   spare_min_free
#   spare_reach   largest Manhattan distance in um from any register to its nearest cluster; where the tiling leaves
#                 a register farther out, a cluster is added beside it
#   spare_focus   extra clusters beside the logic most likely to change: {label mix what} with what either
#                 {cells PATTERN...} (instance names) or {drivers INSTANCE PIN_PATTERN} (the cells that drive those pins)
#   spare_halo    um kept clear around hardened blocks and macros
#
# A cluster is named spare_cNN_LABEL_*: its spare cells, and a tie-low cell (..._tieN) whose net spare_cNN_tieN holds
# every spare input of the cluster. Outputs stay open. The gates, the ties and the tie nets are dont_touch; the spare
# flops are not, since a kept flop stops the tree builder, and with their clock and data tied they are no sink of it.
# Spare flops are scan flop masters outside the scan chains.

# Each cluster holds one standard mix: inverters and buffers of two strengths, NAND and NOR of two to four inputs
# (four-input ones exist only at the xp strengths), AOI and OAI, XOR and XNOR, an AO22 that with the cluster's
# inverter on its select is the 2:1 multiplexer (the library has no multiplexer cell), tie-high and tie-low, and two
# scan flops. That is one small change of function: a gate or two in front of a register, or a new register bit.
set spare_mixes {
  standard {
    INVx1 2  INVx3 1  BUFx2 1  BUFx4 1
    NAND2x1 2  NAND3x1 1  NAND4xp75 1  NOR2x1 2  NOR3x1 1  NOR4xp75 1
    AOI21x1 1  AOI22x1 1  OAI21x1 1  OAI22x1 1  XOR2x1 1  XNOR2x1 1  AO22x1 1
    TIEHIx1 1  TIELOx1 1  SDFHx1 2
  }
  station {
    INVx1 4  NOR4xp75 4  AND2x2 2  OR2x2 18
  }
}
# The station pack sits in the cluster beside each ring station and its register block: two changes of the size of a
# read-only revision register. Each decodes one 8-bit address (two four-input NORs over the address bits, with an
# inverter for each of the two bits that are one in 0x06 and in 0x44, and an AND2 of the two) and ORs the decode
# into the address-known term and into up to eight read-data bits that are one in the revision (nine OR2).
set spare_vt R

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
proc spare_dbu {um} {
  ord::microns_to_dbu $um
}

# standard-cell area: row spans by row, less hardened blocks, macros and hard placement blockages with their halo
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [expr {([$box yMin] - [$spare_core yMin]) / $spare_row_height}] [list [$box xMin] [$box xMax]]
}
set spare_keepouts {}
set halo [spare_dbu $spare_halo]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_free {x y} {
  set index [expr {($y - [$::spare_core yMin]) / $::spare_row_height}]
  if {![dict exists $::spare_rows $index]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::spare_rows $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# free points on a grid of about 1 um, by tile
set spare_step [expr {4 * $spare_site_width}]
lassign [lmap um $spare_pitch {spare_dbu $um}] tile_x tile_y
lassign [lmap um $spare_origin {spare_dbu $um}] origin_x origin_y
set spare_points {}
set tiles {}
for {set y [expr {[$spare_core yMin] + $spare_row_height / 2}]} {$y < [$spare_core yMax]} {incr y $spare_row_height} {
  for {set x [expr {[$spare_core xMin] + $spare_step / 2}]} {$x < [$spare_core xMax]} {incr x $spare_step} {
    set tile [list [expr {int(floor(($x - $origin_x) / double($tile_x)))}] [expr {int(floor(($y - $origin_y) / double($tile_y)))}]]
    dict incr tiles $tile 0
    if {[spare_free $x $y]} {
      lappend spare_points [list $x $y]
      dict incr tiles $tile
      dict lappend tile_points $tile [list $x $y]
    }
  }
}
if {![llength $spare_points]} {
  error "spares: no free standard-cell area found"
}

proc spare_nearest_point {x y {points ""}} {
  if {$points eq ""} {
    set points $::spare_points
  }
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_mean {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [spare_center $inst] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# the level's registers, which the clusters serve
set spare_registers {}
foreach inst [$spare_block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend spare_registers $inst
  }
}

# clusters: {label mix x y}
set spare_clusters {}
set tile_registers {}
foreach inst $spare_registers {
  lassign [spare_center $inst] x y
  dict lappend tile_registers [list [expr {int(floor(($x - $origin_x) / double($tile_x)))}] \
    [expr {int(floor(($y - $origin_y) / double($tile_y)))}]] $inst
}
foreach tile [lsort -dictionary [dict keys $tiles]] {
  set free [dict get $tiles $tile]
  set samples [expr {double($tile_x / $spare_step) * ($tile_y / $spare_row_height)}]
  if {$free < $spare_min_free * $samples} {
    continue
  }
  # at the tile's registers where it has any, else at the middle of its free area
  if {[dict exists $tile_registers $tile]} {
    lassign [spare_mean [dict get $tile_registers $tile]] x y
  } else {
    set points [dict get $tile_points $tile]
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  }
  lappend spare_clusters [list grid standard {*}[spare_nearest_point $x $y [dict get $tile_points $tile]]]
}
set grid_clusters [llength $spare_clusters]

foreach focus $spare_focus {
  lassign $focus label mix what
  set insts {}
  switch [lindex $what 0] {
    cells {
      foreach inst [$spare_block getInsts] {
        foreach pattern [lrange $what 1 end] {
          if {[string match $pattern [$inst getName]]} {
            lappend insts $inst
            break
          }
        }
      }
    }
    drivers {
      lassign $what - name pattern
      set target [$spare_block findInst $name]
      if {$target eq "NULL"} {
        error "spares: no instance $name for $label"
      }
      foreach iterm [$target getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              lappend insts [$driver getInst]
            }
          }
        }
      }
      set insts [lsort -unique $insts]
    }
    default {
      error "spares: focus $label asks for [lindex $what 0]"
    }
  }
  if {![llength $insts]} {
    error "spares: focus $label finds no cells ($what)"
  }
  lassign [spare_mean $insts] x y
  lappend spare_clusters [list $label $mix {*}[spare_nearest_point $x $y]]
  puts [format "spare focus %s: %d cells, mean at %.1f %.1f um" $label [llength $insts] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# registers farther than the reach from every cluster get one beside them, the farthest first
# clusters are added 5 um inside the reach, since the legalizer moves their cells by up to a few um
set reach [spare_dbu $spare_reach]
set margin [spare_dbu 5]
proc spare_distance {inst} {
  lassign [spare_center $inst] x y
  set best ""
  foreach cluster $::spare_clusters {
    lassign $cluster - - cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set added 0
while {1} {
  set worst ""
  set worst_distance 0
  foreach inst $spare_registers {
    set distance [spare_distance $inst]
    if {$distance > $worst_distance} {
      set worst $inst
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $reach - $margin} {
    break
  }
  lappend spare_clusters [list reach standard {*}[spare_nearest_point {*}[spare_center $worst]]]
  incr added
  if {$added > 100} {
    error "spares: over 100 clusters added for the reach"
  }
}

# the cells of each cluster, in rows about 16.2 um wide from the cluster's point, for the legalizer to settle below: a
# standard cluster (12.2 um) takes one row, a station cluster two. Stacked three rows high in rows 5.4 um wide, a
# cluster's tie net took a vertical track in one gcell column over the top's routing reserve, in the column where the
# header bus crosses the spine beside u_part0.
set row_width [spare_dbu 16.2]
set index 0
set spare_count 0
set spare_area 0.0
set tie_master [spare_master TIELOx1]
foreach cluster $spare_clusters {
  lassign $cluster label mix x y
  set prefix [format spare_c%02d_%s $index $label]
  set masters {}
  set packs [list standard]
  if {$mix ne "standard"} {
    lappend packs $mix
  }
  set cx [expr {$x - $row_width / 2}]
  set cy $y
  set dx 0
  set tie_index 0
  foreach pack $packs {
    # a tie-low for each pack, whose net holds the pack's inputs
    set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie$tie_index]
    set net [odb::dbNet_create $spare_block [format spare_c%02d_tie%d $index $tie_index]]
    [$tie findITerm L] connect $net
    set placed [list $tie]
    set counters {}
    dict for {name count} [dict get $spare_mixes $pack] {
      for {set k 0} {$k < $count} {incr k} {
        dict incr counters $name
        set number [dict get $counters $name]
        set inst [odb::dbInst_create $spare_block [spare_master $name] [format %s_%s_%d $prefix $name [expr {$number - 1 + ($pack eq "standard" ? 0 : 100)}]]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend placed $inst
      }
    }
    foreach inst $placed {
      set width [[$inst getMaster] getWidth]
      if {$dx + $width > $row_width} {
        set dx 0
        incr cy $spare_row_height
      }
      set px [expr {[$spare_core xMin] + (($cx + $dx - [$spare_core xMin]) / $spare_site_width) * $spare_site_width}]
      set py [expr {[$spare_core yMin] + (($cy - [$spare_core yMin]) / $spare_row_height) * $spare_row_height}]
      $inst setLocation [expr {max([$spare_core xMin], min($px, [$spare_core xMax] - $width))}] \
        [expr {max([$spare_core yMin], min($py, [$spare_core yMax] - $spare_row_height))}]
      $inst setPlacementStatus PLACED
      incr dx $width
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr spare_count
      set spare_area [expr {$spare_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
    $net setDoNotTouch 1
    incr tie_index
  }
  incr index
}
# the legalizer moves the spares alone: the design's own cells are locked around it
set held {}
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

puts [format "spares: %d clusters (%d on the tiles at a pitch of %s um, %d beside focus logic, %d for the reach of %s um), %d cells, %.1f um2" \
  [llength $spare_clusters] $grid_clusters $spare_pitch [llength $spare_focus] $added $spare_reach $spare_count $spare_area]
