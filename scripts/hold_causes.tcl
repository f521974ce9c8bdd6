set design $env(HOLD_DESIGN)
source flow/$design/settings.tcl

set database $env(HOLD_DATABASE)
set spef $env(HOLD_SPEF)
set files [list $database $spef $sdc]
if {$design eq "khdr_top"} {
  set view $env(HOLD_VIEW)
  set offsets [expr {[info exists env(HOLD_OFFSETS)] ? $env(HOLD_OFFSETS) : "flow/khdr_top/hold_offset.tcl"}]
  lappend files $view $offsets
}
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hold causes: $file is missing or empty"
  }
}

# fast corner alone, as sign-off times each corner in a session of its own
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${release}.lib*]
  }
}
if {$design eq "khdr_top"} {
  read_liberty $view
} else {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_db $database

# The SDC picks its reference registers from the tree's arrivals, which need the wires, and a load that it sets
# reaches the timer only when the parasitics are read again, so they are read on both sides of it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found \d+ partially unannotated drivers.\n(.*)$} $annotation \
      -> unannotated partial]} {
  error "hold causes: the annotation report could not be read: $annotation"
}
set bare_drivers [dict create]
foreach name [concat $unannotated $partial] {
  dict set bare_drivers $name 1
}

# early and late arrival of a clock's rising edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "hold causes: no rising $clock arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

# the register that the port budgets count from, and its mean arrival
set references [dict create]
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "hold causes: $clock has no reference register ($words)"
  }
  set pin [lindex $words end]
  lassign [arrival $pin $clock] early late
  dict set references $clock [list [get_full_name $pin] $early [expr {($early + $late) / 2}]]
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc cell_kind {cell} {
  global registers
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[get_property $cell is_macro]} {
    return [expr {$master eq "khdr_part" ? "block" : "macro"}]
  }
  if {[dict exists $registers [get_full_name $cell]]} {
    return register
  }
  return logic
}

# Repair names the buffers that it puts on a port input* or port_buffer*, those for hold hold*, and the others
# are repeaters.
proc buffer_role {name} {
  if {[string match input* $name] || [string match port_buffer* $name]} {
    return port
  }
  if {[string match hold* $name]} {
    return hold
  }
  return repeater
}

# the buffer tree from the port to the first other cells
proc walk {port} {
  global bare_drivers
  set counts [dict create port 0 hold 0 repeater 0]
  set ends {}
  set drivers [list $port]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    if {[dict exists $bare_drivers [get_full_name $driver]]} {
      error "hold causes: [get_full_name $port] passes [get_full_name $driver], whose net has no parasitics"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set kind [cell_kind $cell]
      if {$kind ne "buffer"} {
        lappend ends $kind
        continue
      }
      dict incr counts [buffer_role [get_full_name $cell]]
      lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[dict get $counts port] != 1 || [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] != 1} {
    error "hold causes: [get_full_name $port] does not lead to exactly one port buffer through a single load"
  }
  if {![llength $ends]} {
    error "hold causes: the buffers of [get_full_name $port] drive no other cell"
  }
  list [join [lsort -unique $ends] +] [dict get $counts hold] [dict get $counts repeater]
}

# the worst hold path from the port, read off the full report
proc hold_path {port} {
  global references
  set name [get_full_name $port]
  with_output_to_variable text {
    report_checks -path_delay min -from $port -format full_clock -fields {input_pins} -digits 3
  }
  if {[string trim $text] eq "No paths found."} {
    return {}
  }
  set section head
  set previous ""
  set role port
  set before_logic 1
  set path [dict create port 0.0 repeater 0.0 hold 0.0 logic 0.0 holds 0 logic_cells 0]
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
        || [regexp {^(Path Group|Path Type): } $line] || [regexp {^\s+\(.*clocked by \S+\)$} $line]} {
      continue
    }
    if {[regexp {^Startpoint: (\S+) \(input port clocked by (\S+)\)$} $line -> start clock]} {
      if {$start ne $name} {
        error "hold causes: the path from $name starts at $start"
      }
      dict set path clock $clock
      continue
    }
    if {[regexp {^Endpoint: \S+} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$} $line \
          -> value label]} {
      switch -glob -- $label {
        "data arrival*" { set section summary }
        "data required*" { set section summary }
        slack* { dict set path slack $value }
      }
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+)$} $line -> delay time description]} {
      error "hold causes: unparsed line in the report of $name: '$line'"
    }
    if {[regexp {^clock \S+ \(rise edge\)$} $description]} {
      set section [expr {$section eq "head" ? "launch" : "capture"}]
      continue
    }
    if {$description eq "clock source latency"} {
      continue
    }
    switch -regexp -- $description {
      {^[v^] input external delay$} {
        dict set path launch [expr {$time - $delay}]
        dict set path input $delay
        set section data
        continue
      }
      {^clock uncertainty$} { dict set path uncertainty $delay; continue }
      {^clock reconvergence pessimism$} { dict set path crpr $delay; continue }
      {^library hold time$} { dict set path library_hold $delay; continue }
    }
    if {![regexp {^[v^] (\S+) \((\S+)\)$} $description -> pin cell]} {
      error "hold causes: unparsed line in the report of $name: '$line'"
    }
    switch -- $section {
      launch {}
      capture {
        dict set path capture_pin $pin
        dict set path capture $time
      }
      data {
        set instance [expr {$cell eq "in" ? "" : [file dirname $pin]}]
        if {$cell eq "in"} {
          set role port
        } elseif {$instance eq $previous} {
          if {![regexp {^(BUF|HB)} $cell]} {
            set role logic
            set before_logic 0
            dict incr path logic_cells
          } elseif {[string match hold* $instance]} {
            set role hold
            dict incr path holds
          } else {
            set role [expr {$before_logic ? [buffer_role $instance] : "logic"}]
          }
        }
        dict set path $role [expr {[dict get $path $role] + $delay}]
        set previous $instance
      }
      default {
        error "hold causes: unparsed line in the report of $name: '$line'"
      }
    }
  }
  foreach key {clock launch input capture_pin capture uncertainty crpr library_hold slack} {
    if {![dict exists $path $key]} {
      error "hold causes: the hold report of $name has no $key: $text"
    }
  }

  # counted from the reference register's mean arrival
  lassign [dict get $references [dict get $path clock]] reference early mean
  if {abs([dict get $path launch] - $early) > 0.01} {
    error "hold causes: $name launches at [dict get $path launch], not at $reference ($early)"
  }
  set capture_pin [get_pins [string map {[ \\[ ] \\]} [dict get $path capture_pin]]]
  lassign [arrival $capture_pin [dict get $path clock]] capture_early capture_late
  if {abs([dict get $path capture] - $capture_late) > 0.01} {
    error "hold causes: $name is captured at [dict get $path capture], not at the late arrival $capture_late"
  }
  set capture_mean [expr {($capture_early + $capture_late) / 2}]
  dict set path clock_offset [expr {$capture_mean - $mean}]
  dict set path derate [expr {$mean - $early + $capture_late - $capture_mean + [dict get $path crpr]}]
  dict set path require [expr {[dict get $path library_hold] + [dict get $path uncertainty]}]

  set sum [expr {[dict get $path input] + [dict get $path port] + [dict get $path repeater] + [dict get $path logic] \
    + [dict get $path hold] - [dict get $path clock_offset] - [dict get $path derate] - [dict get $path require]}]
  if {abs($sum - [dict get $path slack]) > 0.02} {
    error "hold causes: the parts of $name add up to $sum, not to the slack [dict get $path slack]"
  }
  return $path
}

set skipped {rst_n ring_rst_n scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend ports $port
  }
}
proc port_group {name} {
  regsub {^([a-z]+)\d+_} [regsub {\[\d+\]$} $name ""] {\1_}
}

proc mean_max {values} {
  format "%6.1f %6.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc describe {title ports} {
  global references sdc_inputs
  puts "\n$title"
  puts "Times are in ps against the reference register's mean arrival. Clock is the capture register's mean arrival,"
  puts "derate the early launch and late capture on the clock paths, and need the delay that hold buffers must give."
  dict for {clock reference} $references {
    lassign $reference pin early mean
    puts [format "%s: reference register %s, early %.1f ps, mean %.1f ps" $clock $pin $early $mean]
  }
  set terms {budget clock_offset offset derate register}
  puts ""
  puts [format "%-22s %-14s %5s %5s %5s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" port kind chain rep path input \
    offset clock derate require port repeat logic hold slack need]

  set lines [dict create]
  set unused {}
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} {
      if {[llength [find_timing_paths -from $port -path_delay min]]} {
        error "hold causes: $name has no loads but a timing path"
      }
      lappend unused $name
      continue
    }
    lassign [walk $port] kind chain repeaters
    set path [hold_path $port]
    if {![llength $path]} {
      lappend untimed "$name ($kind)"
      continue
    }
    if {![dict exists $sdc_inputs $name]} {
      dict set sdc_inputs $name [dict get $path input]
    }
    set sdc_input [dict get $sdc_inputs $name]
    set need [expr {max(0.0, [dict get $path hold] - [dict get $path slack])}]
    dict set path need $need
    dict set path budget [expr {0.0 - $sdc_input}]
    dict set path offset [expr {$sdc_input - [dict get $path input]}]
    dict set path register [expr {[dict get $path require] - [dict get $path port] - [dict get $path repeater] \
      - [dict get $path logic]}]
    dict set path chain $chain
    puts [format "%-22s %-14s %5d %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7.1f %7.1f %7.1f" \
      $name $kind $chain $repeaters [dict get $path holds] $sdc_input [dict get $path offset] \
      [dict get $path clock_offset] [dict get $path derate] [dict get $path require] [dict get $path port] \
      [dict get $path repeater] [expr {[dict get $path logic_cells] ? [format %.1f [dict get $path logic]] : "-"}] \
      [dict get $path hold] [dict get $path slack] $need]
    dict lappend lines [port_group $name] $path
  }

  if {[llength $unused]} {
    puts "\nports that drive nothing: [join $unused {, }]"
  }
  if {[llength $untimed]} {
    puts "\nlines with no hold check: [join $untimed {, }]"
  }

  # by port group: mean and largest of each part, and what the needed delay is made of on the lines that need some
  puts ""
  puts [format "%-16s %5s %5s %5s  %-13s %-13s %-13s %-13s %-13s %-13s %-13s %6s  %s" group lines holds needy \
    "input" "clock" "derate" "require" "port" "hold delay" "slack" need "hold delay asked by"]
  dict for {group paths} $lines {
    set columns {}
    foreach part {input clock_offset derate require port hold slack} {
      lappend columns [mean_max [lmap path $paths {dict get $path $part}]]
    }
    set needy [lmap path $paths {expr {[dict get $path need] > 0 ? $path : [continue]}}]
    set holds [tcl::mathop::+ {*}[lmap path $paths {dict get $path chain}]]
    if {[llength $needy]} {
      set shares {}
      foreach term $terms label {budget clock offset derate register} {
        lappend shares [format "%s %.1f" $label [expr {[tcl::mathop::+ {*}[lmap path $needy {dict get $path $term}]] \
          / [llength $needy]}]]
      }
      set need [format %6.1f [expr {[tcl::mathop::+ {*}[lmap path $needy {dict get $path need}]] / [llength $needy]}]]
      set asked [join $shares ", "]
    } else {
      set need [format %6s -]
      set asked "none needed"
    }
    puts [format "%-16s %5d %5d %5d  %s  %s  %s  %s  %s  %s  %s %s  %s" $group [llength $paths] $holds [llength $needy] \
      {*}$columns $need $asked]
  }
}

set sdc_inputs [dict create]
describe "$design at ff, sign-off constraints" $ports

# the top's repair times its inputs with the offsets of its settings
if {$design eq "khdr_top"} {
  source $offsets
  describe "$design at ff, with the repair's input offsets of $offsets" $ports
}
