# khdr_top, the top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 14000                          # the planned size of the top's own logic

[limits]
ir_drop_pct = 2.0                      # the top grid's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                      # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                       # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0                       # register ring, 100 MHz
uncertainty_ns = [0.008, 0.030]

# header ingress
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# payload in, one interface per pipe
[[timing.port]]
name = "pay*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# egress out, one interface per pipe
[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.425]

# payload free to the buffer manager
[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register ring
[[timing.port]]
name = "ring_i_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_o_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained workload of the testbench
[[goal]]
figure = "bench_copy_interval_cycles"
max = 2

[[goal]]
figure = "bench_egress_idle_cycles"
max = 0

# outline at RTL freeze: 650.2 x 325.9 um, two rows of four around the spine, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 212000
