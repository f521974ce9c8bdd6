source flow/khdr_part/settings.tcl
read_db $build/2_macros.odb
source flow/khdr_part/load.tcl
read_sdc $sdc

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc by_bit {names} {
  set keyed [lmap name $names {list [bit_of $name] $name}]
  lmap pair [lsort -integer -decreasing -index 0 $keyed] {lindex $pair 1}
}

proc bus_bits {bus} {
  global ports
  set bits {}
  foreach name $ports {
    if {$name ne $bus && [regsub {\[\d+\]$} $name {}] eq $bus} {
      lappend bits $name
    }
  }
  return [by_bit $bits]
}

# an entry is a port, a glob, a slice bus[high:low], or a list of buses whose bits alternate
proc expand {entry} {
  global ports
  if {[llength $entry] > 1} {
    set names {}
    foreach first [bus_bits [lindex $entry 0]] {
      set bit [bit_of $first]
      foreach bus $entry {
        lappend names [format {%s[%d]} $bus $bit]
      }
    }
    return $names
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend names [format {%s[%d]} $bus $bit]
    }
    return $names
  }
  return [by_bit [lsearch -all -inline -glob $ports $entry]]
}

# tracks of the pin layer along an edge, clear of the grid's straps on that layer
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
set strap_span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
proc edge_tracks {margin} {
  global grid core_left die_width track_pitch m5_strap_offset m5_strap_pitch strap_span
  set tracks {}
  foreach dbu [$grid getGridX] {
    set x [ord::dbu_to_microns $dbu]
    set into [expr {fmod($x - $core_left - $m5_strap_offset + $track_pitch, $m5_strap_pitch)}]
    if {$x >= $margin && $x <= $die_width - $margin && $into > $strap_span + 2 * $track_pitch} {
      lappend tracks $x
    }
  }
  return $tracks
}

# a spread pin takes two slots, the second left empty
proc slots {names} {
  global spread_pins
  set slots {}
  foreach name $names {
    lappend slots $name
    foreach pattern $spread_pins {
      if {[string match $pattern $name]} {
        lappend slots ""
        break
      }
    }
  }
  return $slots
}

set placed {}
foreach {edge entries margin} [list $die_height $spine_pins $spine_corner_margin 0 $outer_pins $pin_margin] {
  set tracks [edge_tracks $margin]
  set names [slots [concat {*}[lmap entry $entries {expand $entry}]]]
  if {[lindex $names end] eq ""} {
    set names [lrange $names 0 end-1]
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pin slots for [llength $tracks] tracks on the edge at y $edge"
  }
  set step [expr {([llength $tracks] - 1.0) / max(1, $count - 1)}]
  set index -1
  foreach name $names {
    incr index
    if {$name eq ""} {
      continue
    }
    if {$name ni $ports} {
      error "pin list names $name, which is no port"
    }
    if {$name in $placed} {
      error "pin list names $name twice"
    }
    set x [lindex $tracks [expr {round($index * $step)}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $edge] -pin_size $pin_size -force_to_die_boundary
    lappend placed $name
  }
}

foreach name $ports {
  if {$name ni $placed} {
    error "port $name has no place in the pin lists"
  }
}

write_db $build/3_pins.odb
write_def $build/3_pins.def
