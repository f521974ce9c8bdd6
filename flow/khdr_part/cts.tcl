source flow/khdr_part/settings.tcl
read_db $build/9_resize.odb
source flow/khdr_part/load.tcl
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform's clock wire estimate is about 51 ohm/um, while the tree is routed on M5 at 19
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set clock_ports {clk ring_clk}

# macro clock pins come off the clock nets, or the tree builder gives them a macro tree of their own
set macro_clock_pins {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm $port]
    }
  }
}
foreach item $macro_clock_pins {
  [lindex $item 0] disconnect
}
puts "[llength $macro_clock_pins] macro clock pins taken off the clock nets"

# A clock gate that drives other clock gates heads a large branch, and a weak one there took the whole tree two levels
# deeper to balance it, so such gates take the strongest gate cell of their threshold.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx\d+(DC)?_ASAP7_75t_(\w+)$} $master -> -> vt]} {
    continue
  }
  set heads 0
  set gclk [$inst findITerm GCLK]
  if {[$gclk getNet] ne "NULL"} {
    foreach load [[$gclk getNet] getITerms] {
      if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set heads 1
      }
    }
  }
  set strongest ICGx8DC_ASAP7_75t_$vt
  if {$heads && $master ne $strongest} {
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    puts "[$inst getName]: $master to $strongest, as it drives other clock gates"
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -no_gate_clones -no_inverters

# a net of the register tree, found by walking up through buffers alone, never through a clock gate
proc ungated_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each macro gets a leaf buffer of its own beside the nearest ungated leaf that clocks registers, and from the same
# parent net, so that its clock arrives with the registers' and the register leaves keep their slew
set macro_pins {}
foreach item $macro_clock_pins {
  dict lappend macro_pins [[lindex $item 0] getInst] $item
}
dict for {macro items} $macro_pins {
  lassign [lindex $items 0] iterm port
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set clocks_registers 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDFH} [[[$load getInst] getMaster] getName]]} {
        set clocks_registers 1
      }
    }
    if {!$clocks_registers || ![ungated_from $net $port]} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of the $port tree near [$macro getName]"
  }

  set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts [format "%s: %d clock pins on %s, beside %s (%.1f um)" [$macro getName] [llength $items] $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# a clock of a few registers can be left without a tree, which sign-off fails, so its port net gets one buffer
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "$port: $loads loads on the port net, buffered"
  }
}

detailed_placement
global_connect
check_placement -verbose

# tree figures, and slack with the port delays counted from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency > $build/reports/cts_latency.txt
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/10_cts.odb
write_def $build/10_cts.def
