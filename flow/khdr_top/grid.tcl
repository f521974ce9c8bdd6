source flow/khdr_top/settings.tcl
read_db $build/3_taps.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition sink column
# the drop analysis draws a partition's current at the middle of each of its M6 supply pins, so every partition
# sinks its whole supply current on one column at the same x in its own frame
set block [ord::get_db_block]
set first_partition [$block findInst u_part0]
set pin_centres {}
set pin_starts {}
foreach mterm [[$first_partition getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pin_starts [$box xMin]
      }
    }
  }
}
if {![llength $pin_centres]} {
  error "the $block_master abstract has no supply pins"
}
if {[llength [lsort -unique $pin_centres]] != 1} {
  error "the $block_master supply pins do not share one centre column"
}
set sink_offset [ord::dbu_to_microns [lindex $pin_centres 0]]
set sink_x [expr {[ord::dbu_to_microns [lindex [$first_partition getLocation] 0]] + $sink_offset}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set column_pitch [ord::dbu_to_microns [expr {[lindex [[$block findInst u_part1] getLocation] 0] - [lindex [$first_partition getLocation] 0]}]]
set m9_strap_pitch [expr {round(1000 * $column_pitch / $m9_straps_per_column) / 1000.0}]
puts [format "partition sink column %.3f um from its origin, %.3f um in u_part0; M9 pitch %.3f um" $sink_offset $sink_x $m9_strap_pitch]

# rails on M1, straps on M3, M8 and M9
# the rails rise only to M3, since a via stack at every rail up to M5 would block M2 and M4 tracks of the spine's east-west
# wires at each strap
# the M9 pitch divides the partition column pitch, so every sink column has a VDD strap on its west side and a VSS strap on
# its east side
# M3 straps are 0.234 um wide, so that a one-row stack holds three cuts on each layer
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -spacing $m3_strap_spacing -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset
set m9_offset [expr {fmod($sink_x - $core_x - ($m9_sink_gap + $m9_strap_width) / 2, $m9_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M3}

# vias above M6 at a wider cut pitch, since the default arrays break the kit's via spacing there
# the stacks from M3 to M8 are held to one row of cuts, because stacks as tall as the M8 strap take about 30 M4 and 25 M6
# tracks each and overflowed the spine under every M8 strap that crosses it
# their cuts stand 0.078 um apart across the strap, since at a 0.34 um pitch each via of the stack had one cut, and the
# stacks dropped 12 mV under the dense logic at the spine's west end
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.078 -max_rows $m3_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 supply pins through an M7 band on the sink column, M7 pairs across the rest of each partition, and
# dense M8
# a partition's M6 pins are 0.288 um wide, and a macro's current that runs along one of them for more than a few um drops
# past the partition's share, so the pairs stand at the partition's own M6 strap pitch out to the ends of its pins
# the M8 of the partitions' grid replaces the core straps over them
set m7_offset [expr {$sink_offset - ($m7_band_pairs * 2 - 1) * $m7_strap_pitch / 2}]
set pin_reach [expr {$sink_offset - [ord::dbu_to_microns [tcl::mathfunc::min {*}$pin_starts]]}]
set side_pairs [expr {int(floor(($pin_reach - $m7_strap_pitch) / $m7_side_pitch)) - $m7_side_start + 1}]
set m7_spacing [expr {$m7_strap_pitch - $m7_strap_width}]
define_pdn_grid -name partitions -macro -cells $block_master -voltage_domains CORE -halo [lrepeat 4 $block_halo]
add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -pitch [expr {2 * $m7_strap_pitch}] -offset $m7_offset \
  -number_of_straps $m7_band_pairs -starts_with POWER
foreach side {-1 1} {
  set nearest [expr {$sink_offset + $side * $m7_side_start * $m7_side_pitch - $m7_strap_pitch / 2}]
  set farthest [expr {$nearest + $side * ($side_pairs - 1) * $m7_side_pitch}]
  add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $m7_side_pitch \
    -offset [expr {min($nearest, $farthest)}] -number_of_straps $side_pairs -starts_with POWER
}
add_pdn_stripe -grid partitions -layer M8 -width $partition_m8_width -pitch $partition_m8_pitch -offset $partition_m8_offset \
  -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

# where the top feeds each partition: its M6 pins under the top's M7 straps, in the partition's own frame, the same in all
# eight; the partition's IR run takes these points as its sources
set feeds {}
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $block_master ? [$inst getName] : [continue]}}]] {
  set part [$block findInst $inst]
  set box [$part getBBox]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax] || $x < [$box xMin] || $x > [$box xMax]} {
          continue
        }
        lappend columns [list $net_name [expr {$x - [$box xMin]}]]
      }
    }
  }
  set columns [lsort -unique $columns]
  if {[llength $feeds] && $columns ne $feeds} {
    error "the M7 straps over $inst differ from those over the other partitions"
  }
  set feeds $columns
}
if {![llength $feeds]} {
  error "no M7 strap crosses a partition"
}
set feed_file [open $build/khdr_part.feed.toml w]
puts $feed_file "# generated by flow/khdr_top/grid.tcl from the top's grid: each point is a partition M6 supply pin under an M7 strap"
puts $feed_file "# of the top, in the partition's own frame, in um"
puts $feed_file {[power]}
foreach net_name {VDD VSS} {
  set points {}
  foreach mterm [[$first_partition getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        foreach column $feeds {
          lassign $column column_net x
          if {$column_net eq $net_name && $x > [$pin_box xMin] && $x < [$pin_box xMax]} {
            lappend points [format {["M6", %.3f, %.3f]} [ord::dbu_to_microns $x] \
              [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
          }
        }
      }
    }
  }
  puts $feed_file "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "]\n\]"
}
close $feed_file

write_db $build/4_grid.odb
write_def $build/4_grid.def
