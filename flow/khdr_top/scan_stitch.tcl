source flow/khdr_top/settings.tcl
read_db $build/6_place.odb
source flow/khdr_top/load.tcl
read_sdc $sdc

set block [ord::get_db_block]

# clock port of a flop
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain, so that no chain needs a lockup latch
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
  }
}
set total [tcl::mathop::+ {*}[lmap {root flops} $domains {llength $flops}]]

# chains shared out by flop count, at least one to each domain, and in the order of the clocks' names, so that the
# ring_clk flops take the last chain, as the constraints expect
set shares {}
foreach {root flops} [lsort -stride 2 -index 0 $domains] {
  dict set shares $root [expr {max(1, round($scan_chains * [llength $flops] / double($total)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]
if {[lindex [dict keys $shares] end] ne "ring_clk" || [dict get $shares ring_clk] != 1} {
  error "the constraints expect the ring_clk flops on the last chain alone, the shares are $shares"
}

# Each chain takes a band of the spine by height, east along its south half and back along its north half, since
# both scan pins are on the west edge.
set chains {}
dict for {root count} $shares {
  set flops [lsort -integer -index 2 [lmap inst [dict get $domains $root] {concat $inst [center $inst]}]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set piece 0} {$piece < $count} {incr piece} {
    set band [lrange $flops [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set south [lrange $band 0 [expr {$half - 1}]]
    set north [lrange $band $half end]
    set walk [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
    lappend chains [lmap flop $walk {lindex $flop 0}]
  }
}

proc net_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# unread nets and their tie cells
proc release {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      release $input
    }
  }
}

# stitching
set index 0
foreach chain $chains {
  set previous [net_of [$block findBTerm [format {scan_in[%d]} $index]]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm [format {scan_out[%d]} $index]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    release $tied
  }
  $scan_out connect $previous
  puts "scan chain $index: [llength $chain] flops, clock [clock_root [[lindex $chain 0] findITerm CLK]]"
  incr index
}

write_db $build/7_scan_stitch.odb
write_def $build/7_scan_stitch.def
