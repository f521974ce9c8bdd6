source flow/khdr_part/settings.tcl

set netlist $env(POWER_NETLIST)
set spef $env(POWER_SPEF)
set limit $env(POWER_IDLE_LIMIT)
set scope $env(POWER_SCOPE)
set runs [dict create \
  random [list $env(POWER_DUMP) $env(POWER_ACTIVITY)] \
  held [list $env(POWER_HELD_DUMP) $env(POWER_HELD_ACTIVITY)]]
foreach file [list $netlist $spef $sdc {*}[dict values $runs]] {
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
read_verilog $netlist
link_design khdr_part

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# register activity per window, paired with the netlist by register name
proc read_activity {name} {
  set windows {}
  set flops {}
  set channel [open $name]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      window { lappend windows [lrange $line 1 3] }
      flop { dict set flops [lindex $line 1] [lrange $line 2 end] }
      default { error "idle power: unexpected line in $name: $line" }
    }
  }
  close $channel
  if {[llength $windows] != 2 || [dict size $flops] == 0} {
    error "idle power: $name holds [llength $windows] windows and [dict size $flops] flops"
  }
  return [list $windows $flops]
}

set activity {}
dict for {run files} $runs {
  dict set activity $run [read_activity [lindex $files 1]]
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

set outputs {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[dict exists $flops $name]} {
    dict set outputs $name [get_pins -of_objects $cell -filter "direction == output"]
  }
}
puts [format "registers: %d in the netlist, %d with activity from the dump" \
  [llength [all_registers -cells]] [dict size $outputs]]
if {[dict size $outputs] == 0} {
  error "idle power: no register of the netlist has activity from the dump"
}

# groups of cells
set groups {}
proc fanout_cells {net} {
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
proc output_net {cell} {
  return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

set nets [get_nets -of_objects [get_ports {clk ring_clk}]]
while {[llength $nets] > 0} {
  set next {}
  foreach cell [fanout_cells $nets] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      dict set groups [get_full_name $cell] "clock gates"
    } elseif {[regexp {^(BUF|INV)} $master]} {
      dict set groups [get_full_name $cell] "clock tree"
    } else {
      continue
    }
    lappend next [output_net $cell]
  }
  set nets $next
}

# a clock buffer that drives macros alone
dict for {name group} $groups {
  if {$group ne "clock tree"} {
    continue
  }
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

# input and hold buffers between a data port and its first gate or register
set nets [get_nets -of_objects [get_ports -filter "direction == input"]]
while {[llength $nets] > 0} {
  set next {}
  foreach cell [fanout_cells $nets] {
    set name [get_full_name $cell]
    if {[dict exists $groups $name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      continue
    }
    dict set groups $name "input and hold buffers"
    lappend next [output_net $cell]
  }
  set nets $next
}

foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set groups [get_full_name $cell] flops
  }
}
set cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  if {![dict exists $groups $name]} {
    dict set groups $name logic
  }
  lappend cells $cell
}
set group_names {"clock tree" "clock gates" "SRAM clock buffers" flops "input and hold buffers" logic}

proc window_power {run index} {
  global runs activity outputs groups group_names cells scope
  set dump [lindex [dict get $runs $run] 0]
  lassign [dict get $activity $run] run_windows flops
  lassign [lindex $run_windows $index] name start end
  set period [expr {[get_property [get_clocks clk] period] / 1000.0}]
  set cycles [expr {($end - $start) / 1000.0 / $period}]

  # ports from the dump, register outputs from their RTL register
  read_vcd -scope $scope -begin_time $start -end_time $end $dump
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
  foreach group $group_names {
    dict set sums $group 0.0
  }
  set corner [sta::cmd_corner]
  foreach cell $cells {
    set group [dict get $groups [get_full_name $cell]]
    set power [lindex [sta::instance_power $cell $corner] 3]
    dict set sums $group [expr {[dict get $sums $group] + $power}]
  }
  set standard [expr {[dict get $totals Sequential] + [dict get $totals Combinational] + [dict get $totals Clock]}]
  set grouped [tcl::mathop::+ {*}[dict values $sums]]
  if {abs($grouped - $standard) > 0.001 * $standard} {
    error "idle power: the groups add up to $grouped W against $standard W in the $name window of the $run run"
  }

  puts "$name window of the $run run: $start to $end ps, [format %.0f $cycles] cycles"
  puts $report
  puts [format "%s, %s run: annotated pins %d of %d (%.1f%%), the rest propagated" $name $run $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
  return [list cells $standard macros [dict get $totals Macro] groups $sums]
}

set full [window_power random 0]
set idle_random [window_power random 1]
set idle_held [window_power held 1]

puts ""
puts [format "%-24s%22s%22s%22s" group "full load" "idle, lines held" "idle, random lines"]
foreach group $group_names {
  set row [format "%-24s" $group]
  foreach result [list $full $idle_held $idle_random] {
    set power [dict get $result groups $group]
    append row [format " %11.1f uW %5.1f%%" [expr {1e6 * $power}] [expr {100.0 * $power / [dict get $full cells]}]]
  }
  puts $row
}
puts ""

set ratio [expr {100.0 * [dict get $idle_held cells] / [dict get $full cells]}]
set random_ratio [expr {100.0 * [dict get $idle_random cells] / [dict get $full cells]}]
puts "idle assumption: the ingress and payload sources hold their data lines steady while valid is low"
puts [format "standard cells, full load: %.3f mW (estimate)" [expr {1000 * [dict get $full cells]}]]
puts [format "standard cells, idle with lines held: %.3f mW (estimate)" [expr {1000 * [dict get $idle_held cells]}]]
puts [format "standard cells, idle with random data on lines whose valid is low: %.3f mW, %.1f%% of full load (not judged)" \
  [expr {1000 * [dict get $idle_random cells]}] $random_ratio]
puts [format "macros, full load: %.3f mW, idle: %.3f mW (typical view only, not counted)" \
  [expr {1000 * [dict get $full macros]}] [expr {1000 * [dict get $idle_held macros]}]]
puts [format "idle over full load: %.1f%%, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
