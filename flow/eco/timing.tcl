# Timing of the paths that the change in metal touches, with sign-off's netlist and parasitics of one run, at SS and
# FF in the functional mode: the registers whose D pins the change drives or whose select it raises, and every path
# through a net that it rerouted. Run on release 1.3's sign-off and on release 1.3.1's, it gives before and after.
#   TIMING_LEVEL    khdr_part or khdr_top
#   TIMING_RUN      sign-off's out folder (layout/final.v, parasitics/SS.spef and FF.spef)
#   TIMING_VIEWS    the partition's views, for the top
#   TIMING_NETS     the change's list of touched nets
#   TIMING_REPORT   the report
set level $env(TIMING_LEVEL)
source flow/$level/settings.tcl
if {$level eq "khdr_top"} {
  set abstract $env(TIMING_VIEWS)
}
foreach file [list $env(TIMING_RUN)/layout/final.v $env(TIMING_RUN)/parasitics/SS.spef $env(TIMING_RUN)/parasitics/FF.spef \
  $env(TIMING_NETS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "changed-path timing: $file is missing or empty"
  }
}
source flow/$level/load.tcl
read_verilog $env(TIMING_RUN)/layout/final.v
link_design $level
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $env(TIMING_RUN)/parasitics/SS.spef
read_spef -corner ff $env(TIMING_RUN)/parasitics/FF.spef

# the registers of the change
set registers [expr {$level eq "khdr_top" ? {u_top_registers.access_read_data u_top_registers.access_error} :
  {u_part_registers.access_read_data u_part_registers.access_error}}]
set endpoints {}
foreach register $registers {
  foreach pin [get_pins -quiet "$register*/D"] {
    lappend endpoints $pin
  }
}
if {![llength $endpoints]} {
  error "changed-path timing: no register of the change found"
}

# the touched nets that the base has as well
set nets {}
set list [open $env(TIMING_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net] && ![string match eco_* $name] && ![string match spare_c*_tie* $name]} {
    lappend nets $net
  }
}
close $list

set report [open $env(TIMING_REPORT) w]
puts $report "level $level, run $env(TIMING_RUN), [llength $endpoints] register endpoints, [llength $nets] rerouted nets of the base"
foreach corner {ss ff} {
  foreach {kind delay} {setup max hold min} {
    set worst ""
    set worst_end ""
    foreach pin $endpoints {
      set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      if {![llength $path]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name $pin]
      }
    }
    set through ""
    foreach net $nets {
      set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
      if {[llength $path] && ($through eq "" || [get_property $path slack] < $through)} {
        set through [get_property $path slack]
      }
    }
    puts $report [format "%s %-5s registers of the change: worst %.1f ps at %s; through the rerouted nets: worst %s ps" \
      $corner $kind [expr {$worst * 1.0}] $worst_end [expr {$through eq "" ? "-" : [format %.1f $through]}]]
  }
}
close $report
foreach corner {ss ff} {
  report_checks -to $endpoints -path_delay max -corner $corner -digits 1 >> $env(TIMING_REPORT)
  report_checks -to $endpoints -path_delay min -corner $corner -digits 1 >> $env(TIMING_REPORT)
}
puts [exec head -5 $env(TIMING_REPORT)]
