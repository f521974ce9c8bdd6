set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# header ingress on the west edge
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core -max 380 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 380 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# payload and egress of the eight pipes, north and south
set payload_inputs [get_ports -filter "direction == input" pay*]
set payload_outputs [get_ports -filter "direction == output" pay*]
set_input_delay {*}$core -max 470 $payload_inputs
set_input_delay {*}$core -min 0 $payload_inputs
set_output_delay {*}$core -max 470 $payload_outputs
set_output_delay {*}$core -min 0 $payload_outputs
set_output_delay {*}$core -max 425 [get_ports egr*]
set_output_delay {*}$core -min 0 [get_ports egr*]

# payload frees on the east edge
set_input_delay {*}$core -max 470 [get_ports free_ready]
set_input_delay {*}$core -min 0 [get_ports free_ready]
set free_outputs [get_ports -filter "direction == output" free_*]
set_output_delay {*}$core -max 470 $free_outputs
set_output_delay {*}$core -min 0 $free_outputs

# register ring on the east edge
set_input_delay {*}$ring -max 4000 [get_ports {ring_i_valid ring_i_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_i_valid ring_i_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_o_valid ring_o_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_o_valid ring_o_data*}]

# scan chains on the west edge, where the top's chain 3 and the last chain of each partition hold the ring_clk flops
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  set domain [expr {$chain % 4 == 3 ? "ring" : "core"}]
  lappend ${domain}_scan_inputs [format {scan_in[%d]} $chain]
  lappend ${domain}_scan_outputs [format {scan_out[%d]} $chain]
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 380 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring -max 4000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring -max 4000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_outputs]

# resets assert asynchronously and are released through synchronizers, so they are bounded to one core period with no hold check.
# Their input delay names the clock alone, because a reference pin would add the tree's latency to a bound that ignores it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# in mode shift the core period is 10 ns, and the raw resets pass the synchronizers' bypass
set core_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous, and every crossing passes a synchronizer or a held handshake, so it is bounded to one core period with no hold check
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
