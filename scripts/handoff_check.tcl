source scripts/handoff_load.tcl

set out $env(HANDOFF_OUT)
set name ${level}_${mode}_$corner
set handoff_sdc $out/sdc/$name.sdc
set committed_slacks $out/timing/${name}_committed.tsv
foreach file [list $handoff_sdc $committed_slacks] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hand-off check: $file is missing or empty"
  }
}

# the hand-off SDC must stand alone
set channel [open $handoff_sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\M} $text]} {
  error "hand-off check: $handoff_sdc sources a file"
}
foreach word {at_mean_arrival mean_clock_arrival -reference_pin clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "hand-off check: $handoff_sdc still holds '$word'"
  }
}

read_sdc $handoff_sdc
write_endpoint_slacks $out/timing/${name}_handoff.tsv

proc read_slacks {file} {
  set channel [open $file]
  gets $channel
  set slacks {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] endpoint setup hold
    dict set slacks $endpoint [list $setup $hold]
  }
  close $channel
  return $slacks
}
set committed [read_slacks $committed_slacks]
set handoff [read_slacks $out/timing/${name}_handoff.tsv]
if {![dict size $committed] || ![dict size $handoff]} {
  error "hand-off check: no endpoint was timed"
}

# every endpoint, setup and hold; one that only one side lists is unconstrained on the other
set tolerance 1.0
set differences {}
set worst {setup 0.0 hold 0.0}
set number {^-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?$}
foreach endpoint [lsort -unique [concat [dict keys $committed] [dict keys $handoff]]] {
  set before [expr {[dict exists $committed $endpoint] ? [dict get $committed $endpoint] : {INF INF}}]
  set after [expr {[dict exists $handoff $endpoint] ? [dict get $handoff $endpoint] : {INF INF}}]
  foreach check {setup hold} before $before after $after {
    if {$before eq $after} {
      set gap 0.0
    } elseif {[regexp $number $before] && [regexp $number $after]} {
      set gap [expr {abs($after - $before)}]
      dict set worst $check [expr {max([dict get $worst $check], $gap)}]
    } else {
      set gap 1e9
    }
    if {$gap > $tolerance} {
      lappend differences [list $endpoint $check $before $after $gap]
    }
  }
}

set lines [list "$level, mode $mode, corner $corner: endpoint slack with $handoff_sdc against constraints/$level/$mode.sdc, in ps"]
lappend lines [format "endpoints %d, largest difference %.3f in setup and %.3f in hold, %d over %.1f" \
  [dict size $committed] [dict get $worst setup] [dict get $worst hold] [llength $differences] $tolerance]
foreach difference [lrange [lsort -real -decreasing -index 4 $differences] 0 19] {
  lappend lines [format "  %-60s %-5s %12s %12s" {*}[lrange $difference 0 3]]
}
set report [open $out/timing/$name.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $differences]} {
  error [format "HAND-OFF SDC FAIL: %s, %d endpoint slacks differ by more than %.1f ps" $name [llength $differences] $tolerance]
}
puts [format "HAND-OFF SDC PASS: %s, %d endpoints, largest difference %.3f ps in setup and %.3f ps in hold" \
  $name [dict size $committed] [dict get $worst setup] [dict get $worst hold]]
