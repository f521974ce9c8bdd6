source flow/khdr_top/settings.tcl
set stage $env(PART_STAGE)
set corner [string tolower $env(ABSTRACT_CORNER)]
set suffix [string toupper $corner]

# one corner a session, or every view takes the slow clock-to-output
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $stage
puts "partition abstract at $suffix from $stage"

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]

# a stage from before the partition's pin placement gets its pins here, evenly spread from the partition's own pin lists
proc bits {bus} {
  global ports
  set found {}
  foreach name $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend found [list $bit $name]
    }
  }
  lmap pair [lsort -integer -decreasing -index 0 $found] {lindex $pair 1}
}

proc expand {entry} {
  global ports
  if {[llength $entry] > 1} {
    set names {}
    foreach first [bits [lindex $entry 0]] {
      regexp {\[(\d+)\]$} $first -> bit
      lappend names {*}[lmap bus $entry {format {%s[%d]} $bus $bit}]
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
  set matches [lsearch -all -inline -glob $ports $entry]
  set buses [lsort -unique [lmap name $matches {regsub {\[\d+\]$} $name {}}]]
  concat {*}[lmap bus $buses {expr {$bus in $ports ? $bus : [bits $bus]}}]
}

if {[llength $unplaced]} {
  if {[llength $unplaced] != [llength $ports]} {
    error "[llength $unplaced] of [llength $ports] partition ports have no pin in $stage"
  }
  set partition [interp create]
  $partition eval [list source flow/khdr_part/settings.tcl]
  foreach name {spine_pins outer_pins pin_layer pin_size pin_margin} {
    set $name [$partition eval [list set $name]]
  }
  interp delete $partition
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  foreach {y entries} [list $height $spine_pins 0 $outer_pins] {
    set names [concat {*}[lmap entry $entries {expand $entry}]]
    set step [expr {($width - 2 * $pin_margin) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_margin + $index * $step}] $y] \
        -pin_size $pin_size -force_to_die_boundary
      incr index
    }
  }
  set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
  if {[llength $unplaced]} {
    error "partition pin lists leave out [join $unplaced {, }]"
  }
  puts "[llength $ports] partition pins placed from the partition's pin lists"
}

# the partition constraints without set_driving_cell, whose slow cell would be counted into every arc at every corner
file mkdir $abstract/sdc
foreach name {func common} {
  set source [open constraints/khdr_part/$name.sdc]
  set copy [open $abstract/sdc/$name.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
read_sdc $abstract/sdc/func.sdc

# wire estimates once cells are placed
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "$placed placed cells"

write_timing_model -library_name ${block_master}_$corner -cell_name $block_master $abstract/${block_master}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$block_master.lef

  # the partition owns its routing layers, also those that an early stage does not use yet
  set channel [open $abstract/$block_master.lef]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n(  END)\n} $text -> obs_end]} {
    error "no obstruction section in $abstract/$block_master.lef"
  }
  set size [format "%.3f %.3f" [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
  set added ""
  foreach layer $block_layers {
    if {![regexp "\n  OBS\n.*\n    LAYER $layer ;\n.*\n  END\nEND $block_master" $text]} {
      append added "    LAYER $layer ;\n     RECT  0 0 $size ;\n"
    }
  }
  set text [string range $text 0 [lindex $obs_end 0]-1]$added[string range $text [lindex $obs_end 0] end]
  set channel [open $abstract/$block_master.lef w]
  puts -nonewline $channel $text
  close $channel
}
