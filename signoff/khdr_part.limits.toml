# khdr_part, the egress partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 17000                          # the specification's planned size, corrected at the first synthesis

[limits]
ir_drop_pct = 1.0                      # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                       # assumed macro power
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0
fakeram7_64x28 = 0.5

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

# outline at RTL freeze: 147.6 x 123.0 um, 6:5 at 54% placed utilization
[[goal]]
figure = "die_area_um2"
max = 18200
