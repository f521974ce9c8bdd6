# settings that only the layout tool has, sourced by the top's settings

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
