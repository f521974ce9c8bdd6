source flow/khdr_part/settings.tcl

set netlist $env(POWER_NETLIST)
set spef $env(POWER_SPEF)
set dump $env(POWER_DUMP)
set activity $env(POWER_ACTIVITY)
set limit $env(POWER_IDLE_LIMIT)
foreach file [list $netlist $spef $dump $activity $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "idle power: $file is missing or empty"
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
set windows {}
set flops {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    window { lappend windows [lrange $line 1 3] }
    flop { dict set flops [lindex $line 1] [lrange $line 2 end] }
    default { error "idle power: unexpected line in $activity: $line" }
  }
}
close $channel
if {[llength $windows] != 2 || [dict size $flops] == 0} {
  error "idle power: $activity holds [llength $windows] windows and [dict size $flops] flops"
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

proc window_power {index scope dump window flops outputs} {
  lassign $window name start end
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
    error "idle power: no annotation count for the $name window: $text"
  }

  with_output_to_variable report {report_power -digits 4}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      error "idle power: no $group row in the power report of the $name window"
    }
    dict set groups $group $total
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  puts "$name window: $start to $end ps, [format %.0f $cycles] cycles"
  puts $report
  puts [format "%s: annotated pins %d of %d (%.1f%%), the rest propagated" $name $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
  return [list cells $cells macros [dict get $groups Macro] annotated $annotated \
    pins [expr {$annotated + $unannotated}]]
}

set scope $env(POWER_SCOPE)
set full [window_power 0 $scope $dump [lindex $windows 0] $flops $outputs]
set idle [window_power 1 $scope $dump [lindex $windows 1] $flops $outputs]

set ratio [expr {100.0 * [dict get $idle cells] / [dict get $full cells]}]
puts [format "standard cells, full load: %.3f mW (estimate)" [expr {1000 * [dict get $full cells]}]]
puts [format "standard cells, idle: %.3f mW (estimate)" [expr {1000 * [dict get $idle cells]}]]
puts [format "macros, full load: %.3f mW, idle: %.3f mW (typical view only, not counted)" \
  [expr {1000 * [dict get $full macros]}] [expr {1000 * [dict get $idle macros]}]]
puts [format "idle over full load: %.1f%%, limit %s%%" $ratio $limit]
if {$ratio > $limit} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
