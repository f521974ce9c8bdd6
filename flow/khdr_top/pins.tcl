source flow/khdr_top/settings.tcl
read_db $build/1_floorplan.odb
source flow/khdr_top/load.tcl
read_sdc $sdc

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# partition pin on a port's net, or behind the gate that a payload input passes
proc block_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
    lappend gates [$iterm getInst]
  }
  if {[llength $gates] != 1} {
    return ""
  }
  foreach output [[lindex $gates 0] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  return ""
}

# payload and egress beside their partition pins
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(pay|egr)\d_} $name]} {
    continue
  }
  set iterm [block_pin $bterm]
  if {$iterm eq ""} {
    error "port $name reaches no partition pin"
  }
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[$inst getOrient] eq "MX" ? [microns [$die yMax]] : 0.0}]
  place_pin -pin_name $name -layer [dict get $edge_pin_layers [expr {$y > 0 ? "north" : "south"}]] \
    -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend placed $name
}

# west and east pins across the spine
set south_top 0
foreach pipe {0 1 2 3} {
  set south_top [expr {max($south_top, [[[$block findInst u_part$pipe] getBBox] yMax])}]
}
set north_bottom [$die yMax]
foreach pipe {4 5 6 7} {
  set north_bottom [expr {min($north_bottom, [[[$block findInst u_part$pipe] getBBox] yMin])}]
}
set low [expr {[microns $south_top] + $pin_margin}]
set high [expr {[microns $north_bottom] - $pin_margin}]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach {edge patterns} [list west $west_pins east $east_pins] {
  set names {}
  foreach pattern $patterns {
    set matches [lsearch -all -inline -glob $ports $pattern]
    if {![llength $matches]} {
      error "pin pattern $pattern matches no port"
    }
    set keyed [lmap name $matches {list [bit_of $name] $name}]
    lappend names {*}[lmap pair [lsort -integer -decreasing -index 0 [lsort -index 1 $keyed]] {lindex $pair 1}]
  }
  set x [expr {$edge eq "west" ? 0.0 : [microns [$die xMax]]}]
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    if {$name in $placed} {
      error "port $name is named twice in the pin lists"
    }
    place_pin -pin_name $name -layer [dict get $edge_pin_layers $edge] \
      -location [list $x [expr {$high - $index * $step}]] -pin_size {0.192 0.024} -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

foreach name $ports {
  if {$name ni $placed} {
    error "port $name has no place in the pin lists"
  }
}
puts "[llength $placed] pins placed, spine span [format %.2f $low] to [format %.2f $high] um on the west and east edges"

write_db $build/2_pins.odb
write_def $build/2_pins.def
