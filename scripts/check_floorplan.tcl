source flow/khdr_part/settings.tcl
read_db $build/9_resize.odb

set block [ord::get_db_block]
set failures {}
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.3f of %.1f um2, target %.2f +- %.2f" $utilization $core_area $target_utilization $utilization_tolerance]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend failures [format "utilization %.3f is outside %.2f +- %.2f" $utilization $target_utilization $utilization_tolerance]
}

# no cell within a macro's halo
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    lappend failures "$intruders cells inside the halo of [$macro getName]"
  }
}

# pin sides, spine edge north and outer edge south
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "elsewhere"}]
  set wanted [expr {[regexp {^(pay|egr)_} $name] ? "south" : "north"}]
  if {$side ne $wanted} {
    lappend failures "pin $name is on the $side edge, not the $wanted"
  }
}

# two banks of two macros facing each other across a channel, one bank a side, and the tables on the spine edge
set spine_reach [expr {$macro_edge_gap + [microns [[[ord::get_db] findMaster fakeram7_64x28] getHeight]] + $macro_halo + 1.0}]
set banks {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      dict lappend banks [[$macro findITerm {addr_in[0]}] getNet] $macro
    }
    fakeram7_64x28 - fakeregfile_128x64 {
      if {[microns [expr {[$core yMax] - [[$macro getBBox] yMax]}]] > $spine_reach} {
        lappend failures "[$macro getName] is not on the spine edge"
      }
    }
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set sides {}
foreach bank [dict values $banks] {
  if {[llength $bank] != 2} {
    lappend failures "a bank of [llength $bank] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bank] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend failures "bank [$west getName] [$east getName] is [$west getOrient] [$east getOrient], not MY R0 with pins facing"
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $bank_channel - 0.1} {
    lappend failures "bank channel of $channel um, under $bank_channel"
  }
  lappend sides [expr {[[$east getBBox] xMax] <= $middle ? "west" : [[$west getBBox] xMin] >= $middle ? "east" : "across"}]
}
if {[lsort $sides] ne {east west}} {
  lappend failures "banks lie [join $sides {, }], not one west and one east"
}

# spare cells for changes in metal, a class of their own; their flops stand outside the chains
set spares 0
set spare_flops 0
set spare_area 0.0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr spare_flops
    }
  }
}
puts [format "spare cells %d (%.1f um2, %.1f%% of the core), of which %d flops outside the scan chains" $spares $spare_area \
  [expr {100 * $spare_area / $core_area}] $spare_flops]
if {!$spares} {
  lappend failures "no spare cells"
}

# four scan chains, each from its scan_in through SI and QN to its scan_out, covering every scan flop but the spares
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
# the scan inputs, pins SI and the scan output a net reaches, through the buffers that placement adds
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set next [lsearch -all -inline -not [reach $net] {scan_out*}]
    if {[llength $next] != 1} {
      set ended [expr {![llength $next] && [format {scan_out[%d]} $chain] in [reach $net]}]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "scan chain $chain: $length flops"
  if {!$ended || $length == 0} {
    lappend failures "scan chain $chain does not run from scan_in to scan_out"
  }
  incr chained $length
}
if {[$block findBTerm [format {scan_in[%d]} $scan_chains]] ne "NULL"} {
  lappend failures "more scan inputs than $scan_chains chains"
}
if {$chained != $scan_flops} {
  lappend failures "$chained of $scan_flops scan flops are on the chains"
}

# routing layers M1 to M6 in the flow's settings, the pins and the grid
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > $top_level || [[[ord::get_db_tech] findLayer $low] getRoutingLevel] < 1} {
    lappend failures "routing layers $range leave M1 to M6"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend failures "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan targets missed"
}
puts "floorplan and scan targets met"
