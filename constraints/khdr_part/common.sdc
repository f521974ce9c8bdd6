set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# spine links
set spine_inputs [get_ports -filter "direction == input" {hb_* cd_* co_* hg_* pf_*}]
set spine_outputs [get_ports -filter "direction == output" {cr_* cd_* co_* hg_* pf_*}]
set_input_delay {*}$core -max 580 $spine_inputs
set_input_delay {*}$core -min 20 $spine_inputs
set_output_delay {*}$core -max 580 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_i_valid ring_i_data*}]
set_input_delay {*}$ring -min 20 [get_ports {ring_i_valid ring_i_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_o_valid ring_o_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_o_valid ring_o_data*}]

# payload and egress on the outer edge. The payload inputs may change 10 ps
# before the mean arrival (revised budget), so the partition holds them
# against the top's port buffer, which flat timing found short at FF.
set payload_inputs [get_ports -filter "direction == input" pay_*]
set_input_delay {*}$core -max 520 $payload_inputs
set_input_delay {*}$core -min -10 $payload_inputs
set_output_delay {*}$core -max 520 [get_ports pay_ready]
set_output_delay {*}$core -min 0 [get_ports pay_ready]
set_output_delay {*}$core -max 475 [get_ports egr_*]
set_output_delay {*}$core -min 0 [get_ports egr_*]

# scan chains, the last of which holds the ring_clk flops
set_input_delay {*}$core -max 580 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 20 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 580 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 20 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# resets assert asynchronously and are released through synchronizers, so they are bounded to one core period with no hold check
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# in mode shift the core period is 10 ns, and the raw resets pass the synchronizers' bypass
set core_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous, and every crossing passes a synchronizer or a held handshake, so it is bounded to one core period with no hold check
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
