set design $env(POWER_DESIGN)
source flow/$design/settings.tcl

set netlists $env(POWER_NETLISTS)
set spef $env(POWER_SPEF)
set blocks $env(POWER_BLOCKS)
set block_spef $env(POWER_BLOCK_SPEF)
set scope $env(POWER_SCOPE)
set prefix $env(POWER_PREFIX)
set limit $env(POWER_IDLE_LIMIT)
set unpaired_limit $env(POWER_UNPAIRED_LIMIT)
set runs [dict create \
  random [list $env(POWER_DUMP) $env(POWER_ACTIVITY)] \
  held [list $env(POWER_HELD_DUMP) $env(POWER_HELD_ACTIVITY)]]
set files [list {*}$netlists $spef $sdc {*}[dict values $runs]]
if {[llength $blocks]} {
  lappend files $block_spef
}
foreach file $files {
  foreach name $file {
    if {![file isfile $name] || [file size $name] == 0} {
      error "idle power: $name is missing or empty"
    }
  }
}

# typical corner only
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${release}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $design

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics of each level
read_spef $spef
foreach block $blocks {
  read_spef -path $block $block_spef
}

# an output that drives nothing has no wire to extract, so only drivers with loads must be annotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
      -> unannotated unannotated_pins partial partial_pins]} {
  error "idle power: the annotation report could not be read: $annotation"
}
if {[llength $unannotated_pins] != $unannotated || [llength $partial_pins] != $partial} {
  error "idle power: the annotation report lists other counts than it states"
}
set missing {}
foreach name [concat $unannotated_pins $partial_pins] {
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pattern]
  }
  if {![llength $driver]} {
    error "idle power: the annotation report names $name, which is neither pin nor port"
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
    lappend missing $name
  }
}
puts "parasitics: [expr {$unannotated + $partial}] drivers without wire, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "idle power: [llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
}

# register activity per window, paired with the netlist by register name
proc read_activity {name prefix} {
  set windows {}
  set flops {}
  set channel [open $name]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      window { lappend windows [lrange $line 1 3] }
      level {}
      flop {
        set flop [lindex $line 1]
        if {[string equal -length [string length $prefix] $prefix $flop]} {
          dict set flops [string range $flop [string length $prefix] end] [lrange $line 2 end]
        }
      }
      default { error "idle power: unexpected line in $name: $line" }
    }
  }
  close $channel
  if {[llength $windows] != 2 || [dict size $flops] == 0} {
    error "idle power: $name holds [llength $windows] windows and [dict size $flops] flops under '$prefix'"
  }
  return [list $windows $flops]
}

set activity {}
dict for {run files} $runs {
  dict set activity $run [read_activity [lindex $files 1] $prefix]
}
lassign [dict get $activity random] windows flops
lassign [dict get $activity held] held_windows held_flops

# The held run differs from the random one only after the workload window, so its registers must
# match there. A difference means that the held lines reached the workload.
if {[lindex $held_windows 0] ne [lindex $windows 0] || [dict size $held_flops] != [dict size $flops]} {
  error "idle power: the held run's workload window or registers differ from the random run's"
}
dict for {flop figures} $flops {
  if {![dict exists $held_flops $flop] || [lrange [dict get $held_flops $flop] 0 1] ne [lrange $figures 0 1]} {
    error "idle power: register $flop differs between the runs in the workload window"
  }
}

# levels: the design's own cells and each block instance
set own_level [dict get {khdr_top top khdr_part partition} $design]
proc level_of {name} {
  global blocks own_level
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $blocks} {
    return $instance
  }
  return $own_level
}
set levels [concat $own_level $blocks]

set outputs {}
set registers {}
foreach level $levels {
  dict set registers $level [list 0 0]
}
# spare flops are no register of the RTL: they are counted with the spare cells below
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_masters || [string match spare_* [lindex [split $name /] end]]} {
    continue
  }
  lassign [dict get $registers [level_of $name]] total paired
  incr total
  if {[dict exists $flops $name]} {
    dict set outputs $name [get_pins -of_objects $cell -filter "direction == output"]
    incr paired
  }
  dict set registers [level_of $name] [list $total $paired]
}
foreach level $levels {
  lassign [dict get $registers $level] total paired
  set share [expr {$total ? 100.0 * ($total - $paired) / $total : 100.0}]
  puts [format "registers: %s, %d in the netlist, %d with activity from the dump, %.2f%% without" \
    $level $total $paired $share]
  if {$share > $unpaired_limit} {
    error "idle power: $level has [expr {$total - $paired}] of $total registers without activity, above $unpaired_limit%"
  }
}
if {[dict size $outputs] != [dict size $flops]} {
  error "idle power: [expr {[dict size $flops] - [dict size $outputs]}] registers of the dump are not in the netlist"
}

# groups of cells, found from each level's own clock and input nets
set groups {}
proc fanout_cells {net} {
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc find_groups {clock_nets input_lines} {
  global groups macro_masters
  set nets $clock_nets
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach cell [fanout_cells $nets] {
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        dict set groups [get_full_name $cell] "clock gates"
      } elseif {[regexp {^(BUF|INV)} $master]} {
        dict set groups [get_full_name $cell] "clock tree"
        lappend found [get_full_name $cell]
      } else {
        continue
      }
      lappend next [output_net $cell]
    }
    set nets $next
  }

  # a clock buffer that drives macros alone
  foreach name $found {
    set loads [fanout_cells [output_net [get_cells $name]]]
    set macros 0
    foreach load $loads {
      if {[get_property $load ref_name] in $macro_masters} {
        incr macros
      }
    }
    if {$macros > 0 && $macros == [llength $loads]} {
      dict set groups $name "SRAM clock buffers"
    }
  }

  # input and hold buffers between a data port and its first gate or register, each with its port group
  global port_group_of
  foreach {name nets} $input_lines {
    set port_group [port_group $name]
    while {[llength $nets] > 0} {
      set next {}
      foreach cell [fanout_cells $nets] {
        set name [get_full_name $cell]
        if {[dict exists $groups $name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          continue
        }
        dict set groups $name "input and hold buffers"
        dict set port_group_of $name $port_group
        lappend next [output_net $cell]
      }
      set nets $next
    }
  }
}

# a port's group is its name without pipe number and bit index: pay3_data[7] is pay_data
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  regsub {^([a-z]+)\d+_} $name {\1_} name
  return $name
}

# the cells of an input line by the layout flow's names: the port buffer, hold buffers and the rest
proc buffer_class {name} {
  set leaf [lindex [split $name /] end]
  if {[string match input* $leaf]} {
    return "port buffer"
  } elseif {[string match hold* $leaf]} {
    return "hold buffers"
  }
  return "repeaters"
}
set port_group_of {}

# The traversal stops at a block instance, which is no buffer. Inside a block, the net of each port
# has the port's own name.
set lines {}
foreach port [get_ports -filter "direction == input"] {
  lappend lines [get_name $port] [get_nets -of_objects $port]
}
find_groups [get_nets -of_objects [get_ports {clk ring_clk}]] $lines
foreach block $blocks {
  set lines {}
  foreach pin [get_pins -filter "direction == input" $block/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    lappend lines $name [get_nets -quiet $block/$name]
  }
  find_groups [get_nets [list $block/clk $block/ring_clk]] $lines
}

foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set groups [get_full_name $cell] flops
  }
}
set cells {}
set macro_count {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {$master in $macro_masters} {
    dict incr macro_count $master
    continue
  }
  # spare cells for changes in metal, the flops among them too: their inputs are tied, so they draw leakage alone
  if {[string match spare_* [lindex [split $name /] end]]} {
    dict set groups $name "spare cells"
  } elseif {![dict exists $groups $name]} {
    dict set groups $name logic
  }
  set line {}
  if {[dict exists $port_group_of $name]} {
    set line [list [dict get $port_group_of $name] [buffer_class $name]]
  }
  lappend cells [list $cell [level_of $name] [dict get $groups $name] $line]
}
puts "cells: [llength $cells] standard cells and [tcl::mathop::+ 0 {*}[dict values $macro_count]] macros"
set group_names {"clock tree" "clock gates" "SRAM clock buffers" flops "input and hold buffers" logic "spare cells"}

proc window_power {run index} {
  global runs activity outputs cells scope levels group_names blocks
  set dump [lindex [dict get $runs $run] 0]
  lassign [dict get $activity $run] run_windows flops
  lassign [lindex $run_windows $index] name start end
  set period [expr {[get_property [get_clocks clk] period] / 1000.0}]
  set cycles [expr {($end - $start) / 1000.0 / $period}]

  # ports from the dump, register outputs from their RTL register
  read_vcd -scope $scope -begin_time $start -end_time $end $dump
  set unread {}
  foreach port [get_ports -filter "direction == input"] {
    if {[lindex [get_property $port activity] 2] ni {vcd clock}} {
      lappend unread [get_full_name $port]
    }
  }
  if {[llength $unread]} {
    error "idle power: [llength $unread] input ports have no activity from $dump under $scope, such as [lrange $unread 0 4]"
  }
  dict for {flop pin} $outputs {
    set toggles [lindex [dict get $flops $flop] [expr {2 * $index}]]
    set high [lindex [dict get $flops $flop] [expr {2 * $index + 1}]]
    # the kit's flops have only an inverted output
    set duty [expr {1.0 - double($high) / ($end - $start)}]
    set_power_activity -pins $pin -clock clk -activity [expr {$toggles / $cycles}] -duty $duty
  }

  set annotated 0
  set unannotated -1
  foreach line [split [with_output_to_variable text {report_activity_annotation}; set text] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source pins]} {
      if {$source eq "unannotated"} {
        set unannotated $pins
      } else {
        incr annotated $pins
      }
    }
  }
  if {$unannotated < 0 || $annotated == 0} {
    error "idle power: no annotation count for the $name window of the $run run: $text"
  }

  with_output_to_variable report {report_power -digits 4}
  set totals {}
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      error "idle power: no $group row in the power report of the $name window of the $run run"
    }
    dict set totals $group $total
  }

  set sums {}
  foreach level $levels {
    foreach group $group_names {
      dict set sums $level $group 0.0
    }
  }
  set corner [sta::cmd_corner]
  set line_sums {}
  foreach entry $cells {
    lassign $entry cell level group line
    set power [lindex [sta::instance_power $cell $corner] 3]
    dict set sums $level $group [expr {[dict get $sums $level $group] + $power}]
    if {[llength $line]} {
      set key [list [expr {$level in $blocks ? "partitions" : $level}] {*}$line]
      if {![dict exists $line_sums $key]} {
        dict set line_sums $key 0.0
      }
      dict set line_sums $key [expr {[dict get $line_sums $key] + $power}]
    }
  }
  set standard [expr {[dict get $totals Sequential] + [dict get $totals Combinational] + [dict get $totals Clock]}]
  set grouped 0.0
  foreach level $levels {
    set grouped [expr {$grouped + [tcl::mathop::+ {*}[dict values [dict get $sums $level]]]}]
  }
  if {abs($grouped - $standard) > 0.001 * $standard} {
    error "idle power: the groups add up to $grouped W against $standard W in the $name window of the $run run"
  }

  puts "$name window of the $run run: $start to $end ps, [format %.0f $cycles] cycles"
  puts $report
  puts [format "%s, %s run: annotated pins %d of %d (%.1f%%), the rest propagated" $name $run $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
  return [list cells $standard macros [dict get $totals Macro] sums $sums lines $line_sums]
}

set full [window_power random 0]
set idle_random [window_power random 1]
set idle_held [window_power held 1]
set results [list $full $idle_held $idle_random]

proc level_sum {result level {group ""}} {
  if {$group ne ""} {
    return [dict get $result sums $level $group]
  }
  return [tcl::mathop::+ {*}[dict values [dict get $result sums $level]]]
}

# by group, the design's own cells apart from the blocks together
set classes [list $own_level]
if {[llength $blocks]} {
  lappend classes "[llength $blocks] partitions"
}
puts ""
puts [format "%-24s%-14s%22s%22s%22s" group level "full load" "idle, lines held" "idle, random lines"]
foreach group $group_names {
  foreach class $classes {
    set row [format "%-24s%-14s" $group $class]
    foreach result $results {
      set power 0.0
      foreach level [expr {$class eq $own_level ? $own_level : $blocks}] {
        set power [expr {$power + [level_sum $result $level $group]}]
      }
      append row [format " %11.1f uW %5.1f%%" [expr {1e6 * $power}] [expr {100.0 * $power / [dict get $full cells]}]]
    }
    puts $row
  }
}

# the spare cells of every level, whose power the full load carries over that of a design without them
set spare_power 0.0
foreach level $levels {
  set spare_power [expr {$spare_power + [level_sum $full $level "spare cells"]}]
}
set spare_count 0
foreach entry $cells {
  if {[lindex $entry 2] eq "spare cells"} {
    incr spare_count
  }
}
puts [format "spare cells: %d, %.1f uW at full load, leakage alone" $spare_count [expr {1e6 * $spare_power}]]

# input lines by level and port group: the port buffer, the hold buffers and the repeaters up to the
# first gate or register, with cell counts and their power in each window
set line_counts {}
foreach entry $cells {
  lassign $entry cell level group line
  if {[llength $line]} {
    dict incr line_counts [list [expr {$level in $blocks ? "partitions" : $level}] {*}$line]
  }
}
puts ""
puts [format "%-12s%-16s%-14s%7s%15s%18s%20s" level "port group" "cells" count "full load" "idle, lines held" "idle, random lines"]
foreach key [lsort [dict keys $line_counts]] {
  set row [format "%-12s%-16s%-14s%7d" {*}$key [dict get $line_counts $key]]
  foreach result $results width {15 18 20} {
    set power 0.0
    if {[dict exists $result lines $key]} {
      set power [dict get $result lines $key]
    }
    append row [format "%[expr {$width - 3}].1f uW" [expr {1e6 * $power}]]
  }
  puts $row
}

# by level, each with its own idle ratio
puts ""
puts [format "%-14s%22s%22s%22s%17s%17s" level "full load" "idle, lines held" "idle, random lines" \
  "held over full" "random over full"]
foreach level $levels {
  set row [format "%-14s" $level]
  foreach result $results {
    set power [level_sum $result $level]
    append row [format " %11.1f uW %5.1f%%" [expr {1e6 * $power}] [expr {100.0 * $power / [dict get $full cells]}]]
  }
  set own [level_sum $full $level]
  append row [format "%16.1f%%%16.1f%%" [expr {100.0 * [level_sum $idle_held $level] / $own}] \
    [expr {100.0 * [level_sum $idle_random $level] / $own}]]
  puts $row
}
puts ""

# The macros have a typical view alone, and the specification gives their power as an assumption.
set assumed_macro_power {fakeram_256x128 4.0 fakeregfile_128x64 2.0 fakeram7_64x28 0.5}
set assumed 0.0
dict for {master count} $macro_count {
  set assumed [expr {$assumed + $count * [dict get $assumed_macro_power $master]}]
}

# The limit is judged with random data on the idle lines, as an upstream source may drive them; the held
# run is reported beside it.
set held_ratio [expr {100.0 * [dict get $idle_held cells] / [dict get $full cells]}]
set ratio [expr {100.0 * [dict get $idle_random cells] / [dict get $full cells]}]
puts [format "standard cells, full load: %.3f mW (estimate)" [expr {1000 * [dict get $full cells]}]]
puts [format "standard cells, idle with lines held: %.3f mW, %.1f%% of full load (not judged)" \
  [expr {1000 * [dict get $idle_held cells]}] $held_ratio]
puts [format "standard cells, idle with random data on lines whose valid is low: %.3f mW (estimate)" \
  [expr {1000 * [dict get $idle_random cells]}]]
puts [format "macros, assumed: %.1f mW; typical view, full load %.3f mW, idle %.3f mW (not counted)" $assumed \
  [expr {1000 * [dict get $full macros]}] [expr {1000 * [dict get $idle_random macros]}]]
if {$limit eq ""} {
  puts [format "idle with random lines over full load: %.1f%% (not judged)" $ratio]
  puts "IDLE POWER REPORTED"
  exit 0
}
puts [format "idle with random lines over full load: %.1f%%, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
