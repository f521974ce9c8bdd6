source flow/khdr_top/settings.tcl
read_db $build/10_repair.odb
source flow/khdr_top/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source flow/khdr_top/hold_offset.tcl

unset_case_analysis [get_ports {scan_en test_mode}]
source flow/khdr_top/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

top_reach_settings $area_per_period
top_repair_settings

# overflow in the spine and elsewhere, counted on the report of each routing
# the router writes no report where no gcell is over capacity, and an incremental route that stores no markers rewrites the
# first route's markers into its own report, so both cases are settled on a copy of the routes
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set block [ord::get_db_block]
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]
proc count_congestion {name {earlier ""}} {
  global build spine_bottom spine_top routing_derate
  set file $build/reports/$name.rpt
  if {![file exists $file] || ($earlier ne "" && [file exists $earlier] && [read_file $file] eq [read_file $earlier])} {
    if {![top_routable $build/reports/${name}_check.rpt]} {
      error "$name.rpt holds no markers of its own route, and a copy of the routes overflows"
    }
    puts "$name: no congested gcells on a copy of the routes"
    return 0
  }
  set inside 0
  set outside 0
  set entries 0
  set short 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr entries
    } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$usage > $capacity / $routing_derate} {
        incr short
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      if {$y1 > $spine_bottom && $y0 < $spine_top} {
        incr inside
      } else {
        incr outside
      }
    }
  }
  if {$short} {
    error "$short gcells of $name.rpt are over the routing layers' whole capacity"
  }
  close $report
  if {$inside + $outside != $entries} {
    error "[expr {$entries - $inside - $outside}] of $entries entries of $name.rpt have no readable box"
  }
  puts "$name: congested gcells $inside in the spine, $outside elsewhere"
  return $inside
}

# capacity that the spine was sized for
set_global_routing_layer_adjustment $signal_layers [expr {1.0 - $routing_derate}]
file mkdir $build/reports
file delete -force {*}[glob -nocomplain $build/reports/congestion*.rpt]
global_route -verbose -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt
count_congestion congestion

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
top_hold_repair $hold_margin $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect
check_placement -verbose
if {[count_congestion congestion_repair $build/reports/congestion.rpt] > 0} {
  error "the spine's routes overflow its reserve"
}

# timing on the global routes in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $build/reports/groute_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/groute_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.txt
top_failing_paths $build/reports/groute_failing_ss.tsv
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/11_groute.odb
write_def $build/11_groute.def
