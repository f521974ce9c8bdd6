source flow/khdr_top/settings.tcl
read_db $build/7_scan_stitch.odb
source flow/khdr_top/load.tcl
read_sdc $sdc
source flow/khdr_top/rc.tcl
set_dont_use $dont_use
top_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer

# buffer_ports left ing_valid without a buffer, and sign-off wants one on every port, so a port that has none
# gets one here, and the port buffers stay as they are from here on
proc port_buffer {port} {
  set buffers {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(input\d+|output\d+|port_buffer\d*)$} [get_name $cell]]} {
      lappend buffers $cell
    }
  }
  return $buffers
}

set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {clk ring_clk}} {
    continue
  }
  set name [get_name $port]
  if {![llength [port_buffer $port]]} {
    set cell [expr {[get_property $port direction] eq "input" ? $input_buffer : $output_buffer}]
    insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
    puts "$name: no buffer from buffer_ports, one inserted"
  }
  set buffer [port_buffer $port]
  if {[llength $buffer] != 1} {
    error "port $name has [llength $buffer] buffers on its net"
  }
  lappend port_buffers $buffer
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers kept"

# The ingress and payload data lines pass a gate that holds them at zero while their valid or ready is low. The nets
# from each port to its buffer and from the buffer to its gate are kept as they are, so that repair puts the lines' hold
# buffers behind the gate, where they stay still while the store is idle.
set gated_ports [get_ports -filter "direction == input" {ing_* pay*}]
set gated_nets {}
foreach port $gated_ports {
  if {[regexp {_valid$} [get_name $port]]} {
    continue
  }
  set buffer [port_buffer $port]
  lappend gated_nets [get_nets -of_objects $port]
  lappend gated_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
set_dont_touch $gated_nets
puts "[llength $gated_nets] nets of the gated lines' port buffers kept"

# the raw resets cross the die to every partition, and the bound from rst_n through u_part3 to pay3_ready leaves their wire
# about 300 ps at SS, so these nets and the buffers that repair adds behind them keep to the upper layers
set reset_nets {}
foreach port {rst_n ring_rst_n} {
  set net [get_nets -of_objects [get_ports $port]]
  lappend reset_nets $net
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend reset_nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
  }
}
top_net_layers $reset_layers $reset_nets

repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement
file mkdir $build/reports
top_failing_paths $build/reports/failing_ss_repair_design.tsv
puts [format "ss setup after repair_design: worst %.1f ps, total %.1f ps" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

# the raw and synchronized resets span the die, and slew repair alone leaves them as long chains of buffers
repair_timing -setup -skip_pin_swap
detailed_placement

# spare cells, on free sites once the design's cells are legalized; the tiles are as tall as the spine and start at its
# lower edge
set block [ord::get_db_block]
set spine_bottom [[[$block findInst u_part0] getBBox] yMax]
set spine_top [[[$block findInst u_part4] getBBox] yMin]
set spare_origin [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] [ord::dbu_to_microns $spine_bottom]]
set spare_pitch [list $spare_tile_width [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]]
source scripts/spares.tcl
global_connect
check_placement -verbose

# timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 60 -digits 1 -fields {slew cap fanout} > $build/reports/setup_ss.txt
report_checks -path_delay max -corner ff -group_path_count 10 -digits 1 > $build/reports/setup_ff.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.txt
top_failing_paths $build/reports/failing_ss.tsv
foreach corner {ss ff} {
  puts [format "%s setup: worst %.1f ps, total %.1f ps; hold: worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# cells by threshold voltage
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "top cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), %.1f um2 with taps" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] $area]

write_db $build/8_resize.odb
write_def $build/8_resize.def
