# commands and options that only the layout tool has, sourced by the settings of both levels

# The repair buffers each net into or over a hardened block against switching neighbours, which no limit of the
# specification or of sign-off asks for: about 7,000 buffers at the top. Those cures are turned off.
proc top_repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair pads ends that already meet the margin against coupling and variation, which sign-off does not time:
# over 5,000 buffers at the top's global route. Only ends that miss the margin are repaired.
proc top_hold_repair {margin percent} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent -hold_missed_only
}

# repair on the extracted routes, with the same hold rule, and the setup slack beyond the margin given back for area
proc top_routed_repair {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} -recover \
    -extract_args $extract_args -route_args $route_args
}

# The raw resets' paths to the ready outputs miss by far, and the repair would otherwise take the clock as out of
# reach and stop early on every other path.
proc top_reach_settings {area_per_period} {
  set_opt_config -close_reachable 1 -area_per_period $area_per_period
}

proc top_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# failing paths by register, with the share of logic, wire and skew
proc top_failing_paths {file} {
  report_failing_paths -format tsv -scene ss -file $file
}

# whether a copy of the global routes fits the routing layers' capacity, with its markers written to the file
proc top_routable {file} {
  check_routability -report_file $file
}

# the partition's repair of hold on the extracted routes, which setup repair leaves alone while it meets
proc part_routed_repair {hold_margin extract_args route_args} {
  repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} -extract_args $extract_args \
    -route_args $route_args
}
