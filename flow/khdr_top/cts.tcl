source flow/khdr_top/settings.tcl
read_db $build/8_resize.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the tree is built and measured on estimates from the extraction rules, because the platform's clock wire values put
# its latency about 60 ps above the extracted one at SS
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set clock_ports {clk ring_clk}
set partitions [lmap pipe {0 1 2 3 4 5 6 7} {format u_part%d $pipe}]

# early and late arrival of a clock's rising edge at a pin, in ps
proc rising_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin in: $text"
  }
  list $early $late
}

# mean arrival at the partition's registers behind its clock pins, from its own netlist and parasitics
source $build/partition_insertion.tcl

# The tree builder takes a partition's insertion delay from max_clock_tree_path in its view, which is the latest register
# inside, while the port budgets count from the mean of its registers. Each partition's clock pins therefore ask for the
# difference as latency, which the tree builds as skew, so the partitions' registers meet the top's own in the mean.
# With ideal clocks the timer sets the pin back by the view's clock tree path, the early time by the longer one.
foreach {port clock} {clk clk ring_clk ring_clk} {
  lassign [rising_arrival u_part0/$port $clock ss] early late
  set latest [expr {-min($early, $late)}]
  set skew [expr {$latest - [dict get $partition_insertion ss $clock]}]
  puts [format "%s: partition view %.1f ps to its latest register, mean %.1f ps, pin latency %.1f ps" $clock $latest \
    [dict get $partition_insertion ss $clock] $skew]
  set_clock_latency -clock $clock $skew [get_pins [lmap partition $partitions {format %s/%s $partition $port}]]
}

# A clock gate that drives other clock gates heads a large branch, and a weak one there took the whole tree two levels
# deeper to balance it, so such gates take the strongest gate cell of their threshold.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx\d+(DC)?_ASAP7_75t_(\w+)$} $master -> -> vt]} {
    continue
  }
  set heads 0
  set gclk [$inst findITerm GCLK]
  if {[$gclk getNet] ne "NULL"} {
    foreach load [[$gclk getNet] getITerms] {
      if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set heads 1
      }
    }
  }
  set strongest ICGx8DC_ASAP7_75t_$vt
  if {$heads && $master ne $strongest} {
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    puts "[$inst getName]: $master to $strongest, as it drives other clock gates"
  }
}

# ring_clk is asynchronous to clk and every crossing is bounded without a hold check, so neither tree waits for the other
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr $clock_ndr -no_gate_clones -no_inverters -no_tree_balance -latency_as_skew

# a clock of a few registers can be left without a tree, which sign-off fails, so its port net gets one buffer
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "$port: $loads loads on the port net, buffered"
  }
}

detailed_placement
global_connect
check_placement -verbose

# tree figures, and slack with the port delays counted from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency > $build/reports/cts_latency.txt

# each partition's registers against the top's own, at the mean of early and late
set balance [open $build/reports/cts_balance.txt w]
puts $balance [format "%-8s %-8s %-6s %10s %10s %10s %10s" partition clock corner pin_ps inside_ps regs_ps top_ps]
foreach corner {ss ff} {
  foreach {port clock} {clk clk ring_clk ring_clk} {
    set top [mean_clock_arrival $clock $corner]
    set inside [dict get $partition_insertion $corner $clock]
    set offsets {}
    foreach partition $partitions {
      lassign [rising_arrival $partition/$port $clock $corner] early late
      set pin [expr {($early + $late) / 2}]
      lappend offsets [expr {$pin + $inside - $top}]
      puts $balance [format "%-8s %-8s %-6s %10.1f %10.1f %10.1f %10.1f" $partition $clock $corner $pin $inside \
        [expr {$pin + $inside}] $top]
    }
    puts [format "%s %s: partition registers %.1f to %.1f ps from the top's mean arrival of %.1f ps" $clock $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $top]
  }
}
close $balance

foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $build/9_cts.odb
write_def $build/9_cts.def
