source flow/khdr_top/settings.tcl
read_db $build/11_groute.odb
source flow/khdr_top/load.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source flow/khdr_top/hold_offset.tcl

source flow/khdr_top/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $build/reports/droute_drc.rpt {*}$route_args -verbose 1

# repair on extracted parasitics, with the scan controls free as before the routes
# the tree's latencies shift by tens of ps from the estimate to extraction, which took the partitions' payload registers
# later than the top's mean arrival at FF and failed hold at their inputs
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
top_routed_repair $routed_setup_margin $routed_hold_margin [list -ext_model_file $platform/rcx_patterns.rules] $route_args

# A short that the router leaves between two nets on one cell's pins is mended by moving that cell two sites
# aside and routing its nets again, since the router's own rounds settle on the same pin access each time.
proc shorted_cells {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set cells {}
  set pattern {violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \(([\d.]+), ([\d.]+)\)}
  foreach {-> first second x y} [regexp -all -inline $pattern $text] {
    set nets [lmap name [list $first $second] {$block findNet $name}]
    if {"NULL" in $nets} {
      error "the router's report names a net that the design does not have: $first $second"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set nearest ""
    foreach iterm [[lindex $nets 0] getITerms] {
      set inst [$iterm getInst]
      foreach other [[lindex $nets 1] getITerms] {
        if {[$other getInst] ne $inst || [[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $inst $distance]
        }
      }
    }
    if {$nearest eq ""} {
      error "no cell carries both $first and $second, so the short is left to the final check"
    }
    lappend cells [lindex $nearest 0]
  }
  lsort -unique $cells
}

set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
  set left $build/reports/droute_left.rpt
  detailed_route -check_only -output_drc $left
  set cells [shorted_cells $left]
  if {![llength $cells]} {
    break
  }
  puts "route mend $round: moving [join [lmap inst $cells {$inst getName}] {, }]"
  global_route -start_incremental
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site_width}] $y
  }
  detailed_placement
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/droute_mend.rpt {*}$route_args
}

write_db $build/12_droute.odb
write_def $build/12_droute.def
