source scripts/handoff_load.tcl

# the committed constraints, with the tree built
set committed constraints/$level/$mode.sdc
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]

set out $env(HANDOFF_OUT)
set name ${level}_${mode}_$corner
file mkdir $out/sdc $out/timing
write_endpoint_slacks $out/timing/${name}_committed.tsv

# early and late arrival of the clock's rising edge at a register's clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "hand-off SDC: no arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# reconvergence credit of the worst path to a port, which a delay from the reference pin earns and a plain number doesn't
proc port_credit {port check} {
  foreach end [find_timing_paths -to $port -path_delay $check -group_path_count 1 -sort_by_slack] {
    if {[$end is_output_delay] && ![$end is_path_delay]} {
      return [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
    }
  }
  return 0.0
}

set written $out/sdc/$name.written
write_sdc -digits 6 $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written

set target $out/sdc/$name.sdc
set channel [open $target w]
puts $channel "# $level, mode $mode, corner $corner: the constraints of $committed with every clock arrival resolved"
puts $channel "# written by scripts/handoff_sdc.tcl from the final database and parasitics of run $env(HANDOFF_RUN)"
puts $channel "# at commit $env(HANDOFF_COMMIT) ($env(HANDOFF_TREE) tree)"
puts $channel "# A port delay counts from the clock's edge and holds this corner's latency of the reference register"
puts $channel "# that the committed constraints name, and an output delay also the reconvergence credit of its port's worst path."
puts $channel "# A bound that ignores clock latency is restated, with its own number, for each port-to-port path that ends on such an output."
set resolved 0
set output_delays {}
foreach line $lines {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  if {![string match *-reference_pin* $line]} {
    puts $channel $line
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max)? -add_delay -reference_pin (\[get_pins \{.+\}\]) (\[get_ports \{[^\}]+\}\])$} \
        $line -> direction delay clock side pin_query port_query]} {
    error "hand-off SDC: can't resolve the line $line"
  }
  set pin [subst $pin_query]
  set port [subst $port_query]
  lassign [clock_arrival $pin $clock] early late
  set sides [expr {$side eq "" ? {min max} : [list [string trim $side " -"]]}]
  foreach side $sides {
    if {$direction eq "input"} {
      set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    } elseif {$side eq "max"} {
      set value [expr {$delay - $early - [port_credit $port max]}]
    } else {
      set value [expr {$delay - $late + [port_credit $port min]}]
    }
    puts $channel [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $direction $value $clock $side $port_query]
    incr resolved
    if {$direction eq "output" && $side eq "max"} {
      dict set output_delays [get_full_name $port] [list $delay $value]
    }
  }
}

# a bound that ignores clock latency drops the reference latency from the committed output delay, but not the one
# folded into its number, so each such path from a port gets the committed required time back on its own bound
dict for {port delays} $output_delays {
  lassign $delays delay value
  set bounds {}
  foreach end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 100 \
                 -unique_paths_to_endpoint] {
    if {![$end is_path_delay]} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    if {![llength [get_ports -quiet $start]]} {
      error "hand-off SDC: a bound from the pin $start reaches $port, whose delay names a reference pin"
    }
    set required [sta::time_sta_ui [$end data_required_time]]
    if {![dict exists $bounds $start]} {
      dict set bounds $start [expr {$required + $value}]
    }
  }
  dict for {start bound} $bounds {
    puts $channel [format "set_max_delay -ignore_clock_latency %.4f -from \[get_ports {%s}\] -to \[get_ports {%s}\]" \
      $bound $start $port]
    incr resolved
  }
}
close $channel
puts "hand-off SDC: $target, $resolved delays and bounds resolved"
