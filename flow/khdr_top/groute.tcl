source flow/khdr_top/settings.tcl
read_db $build/8_resize.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity that the spine was sized for
set_global_routing_layer_adjustment $signal_layers [expr {1.0 - $routing_derate}]
file mkdir $build/reports
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt

# overflow in the spine and elsewhere
set block [ord::get_db_block]
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]
set inside 0
set outside 0
set entries 0
set report [open $build/reports/congestion.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr entries
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$y1 > $spine_bottom && $y0 < $spine_top} {
      incr inside
    } else {
      incr outside
    }
  }
}
close $report
if {$inside + $outside != $entries} {
  error "[expr {$entries - $inside - $outside}] of $entries entries of the congestion report have no readable box"
}
puts "congested gcells: $inside in the spine, $outside elsewhere"

estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew cap fanout} > $build/reports/groute_setup_ss.txt
puts [format "ss setup after global route: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

write_db $build/9_groute.odb
write_def $build/9_groute.def
