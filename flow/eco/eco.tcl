# Procedures of the change in metal, sourced by each level's edit script on its routed database. Registers are found
# by name, since register names survive synthesis and gate and net names do not; spare cells are found by their
# cluster names and masters (scripts/spares.tcl), and a spare is in use once its output drives a net.

set eco_block [ord::get_db_block]
set eco_touched [dict create]
set eco_spares [dict create]
set eco_log {}

# registers by their RTL name, as synthesis writes it with a suffix after '$'
set eco_registers [dict create]
foreach inst [$eco_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    dict set eco_registers $register $inst
  }
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name"
  }
  dict get $::eco_registers $name
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a signal of the change: {qn REGISTER} is a register's output, {d REGISTER} the net on its D pin as the base has it,
# {dn REGISTER} the input of the inverter that alone drives that pin, {gate ROLE} the output of an earlier spare, and
# {net NAME} a net found by query
proc eco_signal {source} {
  lassign $source kind name
  switch $kind {
    qn {
      set inst [eco_register $name]
      list [eco_pin_net $inst QN] [eco_center $inst]
    }
    d {
      set inst [eco_register $name]
      list [eco_pin_net $inst D] [eco_center $inst]
    }
    dn {
      set inst [eco_register $name]
      set inverter [[eco_driver [eco_pin_net $inst D]] getInst]
      if {![string match INVx* [[$inverter getMaster] getName]] || [llength [[eco_pin_net $inverter Y] getITerms]] != 2} {
        error "eco: $name is not driven by an inverter of its own"
      }
      list [eco_pin_net $inverter A] [eco_center $inst]
    }
    gate {
      set inst [dict get $::eco_spares $name]
      list [[$inst findITerm [eco_output_pin $inst]] getNet] [eco_center $inst]
    }
    net {
      set net [$::eco_block findNet $name]
      set driver [eco_driver $net]
      list $net [eco_center [$driver getInst]]
    }
    default {
      error "eco: unknown signal $source"
    }
  }
}

proc eco_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

# Spares of a master that drive nothing yet. Those of the station's cluster come first, unless the level turns that
# off; where it has none left, the nearest one to the cells that the new gate joins is taken from any cluster.
set eco_station_first 1

proc eco_pick {master near} {
  lassign $near x y
  set best ""
  foreach home [expr {$::eco_station_first ? {1 0} : {0}}] {
    foreach inst [$::eco_block getInsts] {
      set name [$inst getName]
      if {![regexp {^spare_c\d+_([a-z0-9]+)_} $name -> label] || [[$inst getMaster] getName] ne "${master}_ASAP7_75t_R"} {
        continue
      }
      if {$home && $label ne "station"} {
        continue
      }
      if {[[$inst findITerm [eco_output_pin $inst]] getNet] ne "NULL"} {
        continue
      }
      lassign [eco_center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco: no spare $master left"
}

# One spare gate of the change: its inputs leave the cluster's tie net for the given signals, and its output drives
# a new net, or an existing net whose driver was moved to one of the inputs by {split NET}. The gate is taken near
# the cells of its inputs, or near the register that it will drive.
proc eco_gate {role master inputs {output ""} {near ""}} {
  set connections {}
  set points {}
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "split"} {
      set net [$::eco_block findNet [lindex $source 1]]
      set driver [eco_driver $net]
      set moved [odb::dbNet_create $::eco_block eco_${role}_in]
      $driver disconnect
      $driver connect $moved
      eco_touch $net
      eco_touch $moved
      lappend connections $pin $moved
      lappend points [eco_center [$driver getInst]]
      lappend ::eco_log [list $role moved [$driver getInst] [[$driver getMTerm] getName] [$net getName] [$moved getName]]
    } else {
      lassign [eco_signal $source] net point
      lappend connections $pin $net
      lappend points $point
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  if {$near ne ""} {
    set points [list [eco_center [eco_register $near]]]
    set x [lindex $points 0 0]
    set y [lindex $points 0 1]
  }
  set spare [eco_pick $master [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]
  dict set ::eco_spares $role $spare

  # the spare and its tie net are kept from the repairs, and kept cells refuse new connections
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      eco_touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  foreach {pin net} $connections {
    [$spare findITerm $pin] connect $net
    eco_touch $net
    lappend ::eco_log [list $role $spare $pin [$net getName]]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $role leaves [$spare getName]/[[$iterm getMTerm] getName] open"
    }
  }
  if {$output eq ""} {
    set out [odb::dbNet_create $::eco_block eco_$role]
  } else {
    set out [$::eco_block findNet $output]
  }
  [$spare findITerm [eco_output_pin $spare]] connect $out
  eco_touch $out
  lappend ::eco_log [list $role $spare [eco_output_pin $spare] [$out getName]]
}

# a register's D pin moves from its net to the output of a spare gate, which reads that net
proc eco_drive {register role} {
  set inst [eco_register $register]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set spare [dict get $::eco_spares $role]
  set new [[$spare findITerm [eco_output_pin $spare]] getNet]
  $iterm disconnect
  $iterm connect $new
  eco_touch $old
  eco_touch $new
  lappend ::eco_log [list $role $inst D [$new getName]]
}

# the edits' table, the touched nets' wires removed, and the patched DEF for the scratch routing
proc eco_write {folder} {
  file mkdir $folder
  set table [open $folder/edits.tsv w]
  puts $table "role\tinstance\tmaster\tpin\tnet"
  foreach entry $::eco_log {
    lassign $entry role inst pin net
    if {$inst eq "moved"} {
      lassign $entry role - inst pin from to
      puts $table "$role\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$from -> $to"
      continue
    }
    puts $table "$role\t[$inst getName]\t[[$inst getMaster] getName]\t$pin\t$net"
  }
  close $table

  set list [open $folder/touched.txt w]
  set layers [dict create]
  dict for {name net} $::eco_touched {
    puts $list $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $list
  foreach {role spare} $::eco_spares {
    $spare setDoNotTouch 1
    puts [format "%-16s %-36s %s" $role [$spare getName] [eco_center $spare]]
  }
  puts "nets touched: [dict size $::eco_touched]"
  write_db $folder/patched.odb
  write_def $folder/patched.def
}
