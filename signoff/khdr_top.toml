include = "signoff/khdr_top.limits.toml"
design = "designs/khdr_top.json"
patience = 4

[files]
synth = "build/top/synth/khdr_top.v"
def = "build/top/final/khdr_top.def"
gds = "build/top/final/khdr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/khdr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khdr_top/shift.sdc"]

[[macro]]
name = "khdr_part"
lef = "build/part/final/khdr_part.lef"
gds = "build/part/final/khdr_part.gds"
lib = { slow = "build/part/final/khdr_part_ss.lib", typical = "build/part/final/khdr_part_tt.lib", fast = "build/part/final/khdr_part_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# mode shift keeps the functional budgets of the specification on the same ports
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "pay*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "free_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_i_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_o_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan chains of the ring_clk flops: the top's chain 1 and each partition's last chain
[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[5]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[5]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[9]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[9]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[13]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[13]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[17]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[17]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[21]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[21]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[25]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[25]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[29]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[29]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[33]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[33]"
output_ns = [0.0, 4.0]

# the other chains sit on the west edge with the ingress and take its budget
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring station handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request", "u_ring_station.acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.ring_o_data"]
to = ["u_ring_station.access_address", "u_ring_station.access_write"]
reason = "the held frame stays stable from before the request rises until the acknowledge is seen, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.result_data", "u_ring_station.result_error"]
to = ["u_ring_station.ring_o_data"]
reason = "the core side holds the result from before the acknowledge rises until the request falls, and the ring side loads it on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_ring_station.u_core_reset.first_stage", "u_ring_station.u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-stage synchronizer in clk and, for the ring station, in ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through a two-stage synchronizer in ring_clk"

# the partitions' pins, behind which each partition has synchronizers of its own
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "each partition releases rst_n and ring_rst_n through its own reset synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "mode func holds scan_en at 0, so no register in a partition reads its scan inputs; the chains shift in mode shift alone"

# supply bumps on M9, each rail on a 54 um grid and the two rails staggered, so that neighbouring bumps are 36 to 40 um apart
# each bump is a 16 um pad over two straps of its rail, given as three points along each strap
[power]
sources.VDD = [
  ["M9", 8.68, 7.5], ["M9", 8.68, 13.5], ["M9", 8.68, 19.5],
  ["M9", 17.68, 7.5], ["M9", 17.68, 13.5], ["M9", 17.68, 19.5],
  ["M9", 62.68, 7.5], ["M9", 62.68, 13.5], ["M9", 62.68, 19.5],
  ["M9", 71.68, 7.5], ["M9", 71.68, 13.5], ["M9", 71.68, 19.5],
  ["M9", 116.68, 7.5], ["M9", 116.68, 13.5], ["M9", 116.68, 19.5],
  ["M9", 125.68, 7.5], ["M9", 125.68, 13.5], ["M9", 125.68, 19.5],
  ["M9", 170.68, 7.5], ["M9", 170.68, 13.5], ["M9", 170.68, 19.5],
  ["M9", 179.68, 7.5], ["M9", 179.68, 13.5], ["M9", 179.68, 19.5],
  ["M9", 224.68, 7.5], ["M9", 224.68, 13.5], ["M9", 224.68, 19.5],
  ["M9", 233.68, 7.5], ["M9", 233.68, 13.5], ["M9", 233.68, 19.5],
  ["M9", 278.68, 7.5], ["M9", 278.68, 13.5], ["M9", 278.68, 19.5],
  ["M9", 287.68, 7.5], ["M9", 287.68, 13.5], ["M9", 287.68, 19.5],
  ["M9", 332.68, 7.5], ["M9", 332.68, 13.5], ["M9", 332.68, 19.5],
  ["M9", 341.68, 7.5], ["M9", 341.68, 13.5], ["M9", 341.68, 19.5],
  ["M9", 386.68, 7.5], ["M9", 386.68, 13.5], ["M9", 386.68, 19.5],
  ["M9", 395.68, 7.5], ["M9", 395.68, 13.5], ["M9", 395.68, 19.5],
  ["M9", 440.68, 7.5], ["M9", 440.68, 13.5], ["M9", 440.68, 19.5],
  ["M9", 449.68, 7.5], ["M9", 449.68, 13.5], ["M9", 449.68, 19.5],
  ["M9", 494.68, 7.5], ["M9", 494.68, 13.5], ["M9", 494.68, 19.5],
  ["M9", 503.68, 7.5], ["M9", 503.68, 13.5], ["M9", 503.68, 19.5],
  ["M9", 548.68, 7.5], ["M9", 548.68, 13.5], ["M9", 548.68, 19.5],
  ["M9", 557.68, 7.5], ["M9", 557.68, 13.5], ["M9", 557.68, 19.5],
  ["M9", 602.68, 7.5], ["M9", 602.68, 13.5], ["M9", 602.68, 19.5],
  ["M9", 611.68, 7.5], ["M9", 611.68, 13.5], ["M9", 611.68, 19.5],
  ["M9", 8.68, 61.5], ["M9", 8.68, 67.5], ["M9", 8.68, 73.5],
  ["M9", 17.68, 61.5], ["M9", 17.68, 67.5], ["M9", 17.68, 73.5],
  ["M9", 62.68, 61.5], ["M9", 62.68, 67.5], ["M9", 62.68, 73.5],
  ["M9", 71.68, 61.5], ["M9", 71.68, 67.5], ["M9", 71.68, 73.5],
  ["M9", 116.68, 61.5], ["M9", 116.68, 67.5], ["M9", 116.68, 73.5],
  ["M9", 125.68, 61.5], ["M9", 125.68, 67.5], ["M9", 125.68, 73.5],
  ["M9", 170.68, 61.5], ["M9", 170.68, 67.5], ["M9", 170.68, 73.5],
  ["M9", 179.68, 61.5], ["M9", 179.68, 67.5], ["M9", 179.68, 73.5],
  ["M9", 224.68, 61.5], ["M9", 224.68, 67.5], ["M9", 224.68, 73.5],
  ["M9", 233.68, 61.5], ["M9", 233.68, 67.5], ["M9", 233.68, 73.5],
  ["M9", 278.68, 61.5], ["M9", 278.68, 67.5], ["M9", 278.68, 73.5],
  ["M9", 287.68, 61.5], ["M9", 287.68, 67.5], ["M9", 287.68, 73.5],
  ["M9", 332.68, 61.5], ["M9", 332.68, 67.5], ["M9", 332.68, 73.5],
  ["M9", 341.68, 61.5], ["M9", 341.68, 67.5], ["M9", 341.68, 73.5],
  ["M9", 386.68, 61.5], ["M9", 386.68, 67.5], ["M9", 386.68, 73.5],
  ["M9", 395.68, 61.5], ["M9", 395.68, 67.5], ["M9", 395.68, 73.5],
  ["M9", 440.68, 61.5], ["M9", 440.68, 67.5], ["M9", 440.68, 73.5],
  ["M9", 449.68, 61.5], ["M9", 449.68, 67.5], ["M9", 449.68, 73.5],
  ["M9", 494.68, 61.5], ["M9", 494.68, 67.5], ["M9", 494.68, 73.5],
  ["M9", 503.68, 61.5], ["M9", 503.68, 67.5], ["M9", 503.68, 73.5],
  ["M9", 548.68, 61.5], ["M9", 548.68, 67.5], ["M9", 548.68, 73.5],
  ["M9", 557.68, 61.5], ["M9", 557.68, 67.5], ["M9", 557.68, 73.5],
  ["M9", 602.68, 61.5], ["M9", 602.68, 67.5], ["M9", 602.68, 73.5],
  ["M9", 611.68, 61.5], ["M9", 611.68, 67.5], ["M9", 611.68, 73.5],
  ["M9", 8.68, 115.5], ["M9", 8.68, 121.5], ["M9", 8.68, 127.5],
  ["M9", 17.68, 115.5], ["M9", 17.68, 121.5], ["M9", 17.68, 127.5],
  ["M9", 62.68, 115.5], ["M9", 62.68, 121.5], ["M9", 62.68, 127.5],
  ["M9", 71.68, 115.5], ["M9", 71.68, 121.5], ["M9", 71.68, 127.5],
  ["M9", 116.68, 115.5], ["M9", 116.68, 121.5], ["M9", 116.68, 127.5],
  ["M9", 125.68, 115.5], ["M9", 125.68, 121.5], ["M9", 125.68, 127.5],
  ["M9", 170.68, 115.5], ["M9", 170.68, 121.5], ["M9", 170.68, 127.5],
  ["M9", 179.68, 115.5], ["M9", 179.68, 121.5], ["M9", 179.68, 127.5],
  ["M9", 224.68, 115.5], ["M9", 224.68, 121.5], ["M9", 224.68, 127.5],
  ["M9", 233.68, 115.5], ["M9", 233.68, 121.5], ["M9", 233.68, 127.5],
  ["M9", 278.68, 115.5], ["M9", 278.68, 121.5], ["M9", 278.68, 127.5],
  ["M9", 287.68, 115.5], ["M9", 287.68, 121.5], ["M9", 287.68, 127.5],
  ["M9", 332.68, 115.5], ["M9", 332.68, 121.5], ["M9", 332.68, 127.5],
  ["M9", 341.68, 115.5], ["M9", 341.68, 121.5], ["M9", 341.68, 127.5],
  ["M9", 386.68, 115.5], ["M9", 386.68, 121.5], ["M9", 386.68, 127.5],
  ["M9", 395.68, 115.5], ["M9", 395.68, 121.5], ["M9", 395.68, 127.5],
  ["M9", 440.68, 115.5], ["M9", 440.68, 121.5], ["M9", 440.68, 127.5],
  ["M9", 449.68, 115.5], ["M9", 449.68, 121.5], ["M9", 449.68, 127.5],
  ["M9", 494.68, 115.5], ["M9", 494.68, 121.5], ["M9", 494.68, 127.5],
  ["M9", 503.68, 115.5], ["M9", 503.68, 121.5], ["M9", 503.68, 127.5],
  ["M9", 548.68, 115.5], ["M9", 548.68, 121.5], ["M9", 548.68, 127.5],
  ["M9", 557.68, 115.5], ["M9", 557.68, 121.5], ["M9", 557.68, 127.5],
  ["M9", 602.68, 115.5], ["M9", 602.68, 121.5], ["M9", 602.68, 127.5],
  ["M9", 611.68, 115.5], ["M9", 611.68, 121.5], ["M9", 611.68, 127.5],
  ["M9", 8.68, 169.5], ["M9", 8.68, 175.5], ["M9", 8.68, 181.5],
  ["M9", 17.68, 169.5], ["M9", 17.68, 175.5], ["M9", 17.68, 181.5],
  ["M9", 62.68, 169.5], ["M9", 62.68, 175.5], ["M9", 62.68, 181.5],
  ["M9", 71.68, 169.5], ["M9", 71.68, 175.5], ["M9", 71.68, 181.5],
  ["M9", 116.68, 169.5], ["M9", 116.68, 175.5], ["M9", 116.68, 181.5],
  ["M9", 125.68, 169.5], ["M9", 125.68, 175.5], ["M9", 125.68, 181.5],
  ["M9", 170.68, 169.5], ["M9", 170.68, 175.5], ["M9", 170.68, 181.5],
  ["M9", 179.68, 169.5], ["M9", 179.68, 175.5], ["M9", 179.68, 181.5],
  ["M9", 224.68, 169.5], ["M9", 224.68, 175.5], ["M9", 224.68, 181.5],
  ["M9", 233.68, 169.5], ["M9", 233.68, 175.5], ["M9", 233.68, 181.5],
  ["M9", 278.68, 169.5], ["M9", 278.68, 175.5], ["M9", 278.68, 181.5],
  ["M9", 287.68, 169.5], ["M9", 287.68, 175.5], ["M9", 287.68, 181.5],
  ["M9", 332.68, 169.5], ["M9", 332.68, 175.5], ["M9", 332.68, 181.5],
  ["M9", 341.68, 169.5], ["M9", 341.68, 175.5], ["M9", 341.68, 181.5],
  ["M9", 386.68, 169.5], ["M9", 386.68, 175.5], ["M9", 386.68, 181.5],
  ["M9", 395.68, 169.5], ["M9", 395.68, 175.5], ["M9", 395.68, 181.5],
  ["M9", 440.68, 169.5], ["M9", 440.68, 175.5], ["M9", 440.68, 181.5],
  ["M9", 449.68, 169.5], ["M9", 449.68, 175.5], ["M9", 449.68, 181.5],
  ["M9", 494.68, 169.5], ["M9", 494.68, 175.5], ["M9", 494.68, 181.5],
  ["M9", 503.68, 169.5], ["M9", 503.68, 175.5], ["M9", 503.68, 181.5],
  ["M9", 548.68, 169.5], ["M9", 548.68, 175.5], ["M9", 548.68, 181.5],
  ["M9", 557.68, 169.5], ["M9", 557.68, 175.5], ["M9", 557.68, 181.5],
  ["M9", 602.68, 169.5], ["M9", 602.68, 175.5], ["M9", 602.68, 181.5],
  ["M9", 611.68, 169.5], ["M9", 611.68, 175.5], ["M9", 611.68, 181.5],
  ["M9", 8.68, 223.5], ["M9", 8.68, 229.5], ["M9", 8.68, 235.5],
  ["M9", 17.68, 223.5], ["M9", 17.68, 229.5], ["M9", 17.68, 235.5],
  ["M9", 62.68, 223.5], ["M9", 62.68, 229.5], ["M9", 62.68, 235.5],
  ["M9", 71.68, 223.5], ["M9", 71.68, 229.5], ["M9", 71.68, 235.5],
  ["M9", 116.68, 223.5], ["M9", 116.68, 229.5], ["M9", 116.68, 235.5],
  ["M9", 125.68, 223.5], ["M9", 125.68, 229.5], ["M9", 125.68, 235.5],
  ["M9", 170.68, 223.5], ["M9", 170.68, 229.5], ["M9", 170.68, 235.5],
  ["M9", 179.68, 223.5], ["M9", 179.68, 229.5], ["M9", 179.68, 235.5],
  ["M9", 224.68, 223.5], ["M9", 224.68, 229.5], ["M9", 224.68, 235.5],
  ["M9", 233.68, 223.5], ["M9", 233.68, 229.5], ["M9", 233.68, 235.5],
  ["M9", 278.68, 223.5], ["M9", 278.68, 229.5], ["M9", 278.68, 235.5],
  ["M9", 287.68, 223.5], ["M9", 287.68, 229.5], ["M9", 287.68, 235.5],
  ["M9", 332.68, 223.5], ["M9", 332.68, 229.5], ["M9", 332.68, 235.5],
  ["M9", 341.68, 223.5], ["M9", 341.68, 229.5], ["M9", 341.68, 235.5],
  ["M9", 386.68, 223.5], ["M9", 386.68, 229.5], ["M9", 386.68, 235.5],
  ["M9", 395.68, 223.5], ["M9", 395.68, 229.5], ["M9", 395.68, 235.5],
  ["M9", 440.68, 223.5], ["M9", 440.68, 229.5], ["M9", 440.68, 235.5],
  ["M9", 449.68, 223.5], ["M9", 449.68, 229.5], ["M9", 449.68, 235.5],
  ["M9", 494.68, 223.5], ["M9", 494.68, 229.5], ["M9", 494.68, 235.5],
  ["M9", 503.68, 223.5], ["M9", 503.68, 229.5], ["M9", 503.68, 235.5],
  ["M9", 548.68, 223.5], ["M9", 548.68, 229.5], ["M9", 548.68, 235.5],
  ["M9", 557.68, 223.5], ["M9", 557.68, 229.5], ["M9", 557.68, 235.5],
  ["M9", 602.68, 223.5], ["M9", 602.68, 229.5], ["M9", 602.68, 235.5],
  ["M9", 611.68, 223.5], ["M9", 611.68, 229.5], ["M9", 611.68, 235.5],
  ["M9", 8.68, 277.5], ["M9", 8.68, 283.5], ["M9", 8.68, 289.5],
  ["M9", 17.68, 277.5], ["M9", 17.68, 283.5], ["M9", 17.68, 289.5],
  ["M9", 62.68, 277.5], ["M9", 62.68, 283.5], ["M9", 62.68, 289.5],
  ["M9", 71.68, 277.5], ["M9", 71.68, 283.5], ["M9", 71.68, 289.5],
  ["M9", 116.68, 277.5], ["M9", 116.68, 283.5], ["M9", 116.68, 289.5],
  ["M9", 125.68, 277.5], ["M9", 125.68, 283.5], ["M9", 125.68, 289.5],
  ["M9", 170.68, 277.5], ["M9", 170.68, 283.5], ["M9", 170.68, 289.5],
  ["M9", 179.68, 277.5], ["M9", 179.68, 283.5], ["M9", 179.68, 289.5],
  ["M9", 224.68, 277.5], ["M9", 224.68, 283.5], ["M9", 224.68, 289.5],
  ["M9", 233.68, 277.5], ["M9", 233.68, 283.5], ["M9", 233.68, 289.5],
  ["M9", 278.68, 277.5], ["M9", 278.68, 283.5], ["M9", 278.68, 289.5],
  ["M9", 287.68, 277.5], ["M9", 287.68, 283.5], ["M9", 287.68, 289.5],
  ["M9", 332.68, 277.5], ["M9", 332.68, 283.5], ["M9", 332.68, 289.5],
  ["M9", 341.68, 277.5], ["M9", 341.68, 283.5], ["M9", 341.68, 289.5],
  ["M9", 386.68, 277.5], ["M9", 386.68, 283.5], ["M9", 386.68, 289.5],
  ["M9", 395.68, 277.5], ["M9", 395.68, 283.5], ["M9", 395.68, 289.5],
  ["M9", 440.68, 277.5], ["M9", 440.68, 283.5], ["M9", 440.68, 289.5],
  ["M9", 449.68, 277.5], ["M9", 449.68, 283.5], ["M9", 449.68, 289.5],
  ["M9", 494.68, 277.5], ["M9", 494.68, 283.5], ["M9", 494.68, 289.5],
  ["M9", 503.68, 277.5], ["M9", 503.68, 283.5], ["M9", 503.68, 289.5],
  ["M9", 548.68, 277.5], ["M9", 548.68, 283.5], ["M9", 548.68, 289.5],
  ["M9", 557.68, 277.5], ["M9", 557.68, 283.5], ["M9", 557.68, 289.5],
  ["M9", 602.68, 277.5], ["M9", 602.68, 283.5], ["M9", 602.68, 289.5],
  ["M9", 611.68, 277.5], ["M9", 611.68, 283.5], ["M9", 611.68, 289.5]
]
sources.VSS = [
  ["M9", 33.08, 34.5], ["M9", 33.08, 40.5], ["M9", 33.08, 46.5],
  ["M9", 42.08, 34.5], ["M9", 42.08, 40.5], ["M9", 42.08, 46.5],
  ["M9", 87.08, 34.5], ["M9", 87.08, 40.5], ["M9", 87.08, 46.5],
  ["M9", 96.08, 34.5], ["M9", 96.08, 40.5], ["M9", 96.08, 46.5],
  ["M9", 141.08, 34.5], ["M9", 141.08, 40.5], ["M9", 141.08, 46.5],
  ["M9", 150.08, 34.5], ["M9", 150.08, 40.5], ["M9", 150.08, 46.5],
  ["M9", 195.08, 34.5], ["M9", 195.08, 40.5], ["M9", 195.08, 46.5],
  ["M9", 204.08, 34.5], ["M9", 204.08, 40.5], ["M9", 204.08, 46.5],
  ["M9", 249.08, 34.5], ["M9", 249.08, 40.5], ["M9", 249.08, 46.5],
  ["M9", 258.08, 34.5], ["M9", 258.08, 40.5], ["M9", 258.08, 46.5],
  ["M9", 303.08, 34.5], ["M9", 303.08, 40.5], ["M9", 303.08, 46.5],
  ["M9", 312.08, 34.5], ["M9", 312.08, 40.5], ["M9", 312.08, 46.5],
  ["M9", 357.08, 34.5], ["M9", 357.08, 40.5], ["M9", 357.08, 46.5],
  ["M9", 366.08, 34.5], ["M9", 366.08, 40.5], ["M9", 366.08, 46.5],
  ["M9", 411.08, 34.5], ["M9", 411.08, 40.5], ["M9", 411.08, 46.5],
  ["M9", 420.08, 34.5], ["M9", 420.08, 40.5], ["M9", 420.08, 46.5],
  ["M9", 465.08, 34.5], ["M9", 465.08, 40.5], ["M9", 465.08, 46.5],
  ["M9", 474.08, 34.5], ["M9", 474.08, 40.5], ["M9", 474.08, 46.5],
  ["M9", 519.08, 34.5], ["M9", 519.08, 40.5], ["M9", 519.08, 46.5],
  ["M9", 528.08, 34.5], ["M9", 528.08, 40.5], ["M9", 528.08, 46.5],
  ["M9", 573.08, 34.5], ["M9", 573.08, 40.5], ["M9", 573.08, 46.5],
  ["M9", 582.08, 34.5], ["M9", 582.08, 40.5], ["M9", 582.08, 46.5],
  ["M9", 627.08, 34.5], ["M9", 627.08, 40.5], ["M9", 627.08, 46.5],
  ["M9", 636.08, 34.5], ["M9", 636.08, 40.5], ["M9", 636.08, 46.5],
  ["M9", 33.08, 88.5], ["M9", 33.08, 94.5], ["M9", 33.08, 100.5],
  ["M9", 42.08, 88.5], ["M9", 42.08, 94.5], ["M9", 42.08, 100.5],
  ["M9", 87.08, 88.5], ["M9", 87.08, 94.5], ["M9", 87.08, 100.5],
  ["M9", 96.08, 88.5], ["M9", 96.08, 94.5], ["M9", 96.08, 100.5],
  ["M9", 141.08, 88.5], ["M9", 141.08, 94.5], ["M9", 141.08, 100.5],
  ["M9", 150.08, 88.5], ["M9", 150.08, 94.5], ["M9", 150.08, 100.5],
  ["M9", 195.08, 88.5], ["M9", 195.08, 94.5], ["M9", 195.08, 100.5],
  ["M9", 204.08, 88.5], ["M9", 204.08, 94.5], ["M9", 204.08, 100.5],
  ["M9", 249.08, 88.5], ["M9", 249.08, 94.5], ["M9", 249.08, 100.5],
  ["M9", 258.08, 88.5], ["M9", 258.08, 94.5], ["M9", 258.08, 100.5],
  ["M9", 303.08, 88.5], ["M9", 303.08, 94.5], ["M9", 303.08, 100.5],
  ["M9", 312.08, 88.5], ["M9", 312.08, 94.5], ["M9", 312.08, 100.5],
  ["M9", 357.08, 88.5], ["M9", 357.08, 94.5], ["M9", 357.08, 100.5],
  ["M9", 366.08, 88.5], ["M9", 366.08, 94.5], ["M9", 366.08, 100.5],
  ["M9", 411.08, 88.5], ["M9", 411.08, 94.5], ["M9", 411.08, 100.5],
  ["M9", 420.08, 88.5], ["M9", 420.08, 94.5], ["M9", 420.08, 100.5],
  ["M9", 465.08, 88.5], ["M9", 465.08, 94.5], ["M9", 465.08, 100.5],
  ["M9", 474.08, 88.5], ["M9", 474.08, 94.5], ["M9", 474.08, 100.5],
  ["M9", 519.08, 88.5], ["M9", 519.08, 94.5], ["M9", 519.08, 100.5],
  ["M9", 528.08, 88.5], ["M9", 528.08, 94.5], ["M9", 528.08, 100.5],
  ["M9", 573.08, 88.5], ["M9", 573.08, 94.5], ["M9", 573.08, 100.5],
  ["M9", 582.08, 88.5], ["M9", 582.08, 94.5], ["M9", 582.08, 100.5],
  ["M9", 627.08, 88.5], ["M9", 627.08, 94.5], ["M9", 627.08, 100.5],
  ["M9", 636.08, 88.5], ["M9", 636.08, 94.5], ["M9", 636.08, 100.5],
  ["M9", 33.08, 142.5], ["M9", 33.08, 148.5], ["M9", 33.08, 154.5],
  ["M9", 42.08, 142.5], ["M9", 42.08, 148.5], ["M9", 42.08, 154.5],
  ["M9", 87.08, 142.5], ["M9", 87.08, 148.5], ["M9", 87.08, 154.5],
  ["M9", 96.08, 142.5], ["M9", 96.08, 148.5], ["M9", 96.08, 154.5],
  ["M9", 141.08, 142.5], ["M9", 141.08, 148.5], ["M9", 141.08, 154.5],
  ["M9", 150.08, 142.5], ["M9", 150.08, 148.5], ["M9", 150.08, 154.5],
  ["M9", 195.08, 142.5], ["M9", 195.08, 148.5], ["M9", 195.08, 154.5],
  ["M9", 204.08, 142.5], ["M9", 204.08, 148.5], ["M9", 204.08, 154.5],
  ["M9", 249.08, 142.5], ["M9", 249.08, 148.5], ["M9", 249.08, 154.5],
  ["M9", 258.08, 142.5], ["M9", 258.08, 148.5], ["M9", 258.08, 154.5],
  ["M9", 303.08, 142.5], ["M9", 303.08, 148.5], ["M9", 303.08, 154.5],
  ["M9", 312.08, 142.5], ["M9", 312.08, 148.5], ["M9", 312.08, 154.5],
  ["M9", 357.08, 142.5], ["M9", 357.08, 148.5], ["M9", 357.08, 154.5],
  ["M9", 366.08, 142.5], ["M9", 366.08, 148.5], ["M9", 366.08, 154.5],
  ["M9", 411.08, 142.5], ["M9", 411.08, 148.5], ["M9", 411.08, 154.5],
  ["M9", 420.08, 142.5], ["M9", 420.08, 148.5], ["M9", 420.08, 154.5],
  ["M9", 465.08, 142.5], ["M9", 465.08, 148.5], ["M9", 465.08, 154.5],
  ["M9", 474.08, 142.5], ["M9", 474.08, 148.5], ["M9", 474.08, 154.5],
  ["M9", 519.08, 142.5], ["M9", 519.08, 148.5], ["M9", 519.08, 154.5],
  ["M9", 528.08, 142.5], ["M9", 528.08, 148.5], ["M9", 528.08, 154.5],
  ["M9", 573.08, 142.5], ["M9", 573.08, 148.5], ["M9", 573.08, 154.5],
  ["M9", 582.08, 142.5], ["M9", 582.08, 148.5], ["M9", 582.08, 154.5],
  ["M9", 627.08, 142.5], ["M9", 627.08, 148.5], ["M9", 627.08, 154.5],
  ["M9", 636.08, 142.5], ["M9", 636.08, 148.5], ["M9", 636.08, 154.5],
  ["M9", 33.08, 196.5], ["M9", 33.08, 202.5], ["M9", 33.08, 208.5],
  ["M9", 42.08, 196.5], ["M9", 42.08, 202.5], ["M9", 42.08, 208.5],
  ["M9", 87.08, 196.5], ["M9", 87.08, 202.5], ["M9", 87.08, 208.5],
  ["M9", 96.08, 196.5], ["M9", 96.08, 202.5], ["M9", 96.08, 208.5],
  ["M9", 141.08, 196.5], ["M9", 141.08, 202.5], ["M9", 141.08, 208.5],
  ["M9", 150.08, 196.5], ["M9", 150.08, 202.5], ["M9", 150.08, 208.5],
  ["M9", 195.08, 196.5], ["M9", 195.08, 202.5], ["M9", 195.08, 208.5],
  ["M9", 204.08, 196.5], ["M9", 204.08, 202.5], ["M9", 204.08, 208.5],
  ["M9", 249.08, 196.5], ["M9", 249.08, 202.5], ["M9", 249.08, 208.5],
  ["M9", 258.08, 196.5], ["M9", 258.08, 202.5], ["M9", 258.08, 208.5],
  ["M9", 303.08, 196.5], ["M9", 303.08, 202.5], ["M9", 303.08, 208.5],
  ["M9", 312.08, 196.5], ["M9", 312.08, 202.5], ["M9", 312.08, 208.5],
  ["M9", 357.08, 196.5], ["M9", 357.08, 202.5], ["M9", 357.08, 208.5],
  ["M9", 366.08, 196.5], ["M9", 366.08, 202.5], ["M9", 366.08, 208.5],
  ["M9", 411.08, 196.5], ["M9", 411.08, 202.5], ["M9", 411.08, 208.5],
  ["M9", 420.08, 196.5], ["M9", 420.08, 202.5], ["M9", 420.08, 208.5],
  ["M9", 465.08, 196.5], ["M9", 465.08, 202.5], ["M9", 465.08, 208.5],
  ["M9", 474.08, 196.5], ["M9", 474.08, 202.5], ["M9", 474.08, 208.5],
  ["M9", 519.08, 196.5], ["M9", 519.08, 202.5], ["M9", 519.08, 208.5],
  ["M9", 528.08, 196.5], ["M9", 528.08, 202.5], ["M9", 528.08, 208.5],
  ["M9", 573.08, 196.5], ["M9", 573.08, 202.5], ["M9", 573.08, 208.5],
  ["M9", 582.08, 196.5], ["M9", 582.08, 202.5], ["M9", 582.08, 208.5],
  ["M9", 627.08, 196.5], ["M9", 627.08, 202.5], ["M9", 627.08, 208.5],
  ["M9", 636.08, 196.5], ["M9", 636.08, 202.5], ["M9", 636.08, 208.5],
  ["M9", 33.08, 250.5], ["M9", 33.08, 256.5], ["M9", 33.08, 262.5],
  ["M9", 42.08, 250.5], ["M9", 42.08, 256.5], ["M9", 42.08, 262.5],
  ["M9", 87.08, 250.5], ["M9", 87.08, 256.5], ["M9", 87.08, 262.5],
  ["M9", 96.08, 250.5], ["M9", 96.08, 256.5], ["M9", 96.08, 262.5],
  ["M9", 141.08, 250.5], ["M9", 141.08, 256.5], ["M9", 141.08, 262.5],
  ["M9", 150.08, 250.5], ["M9", 150.08, 256.5], ["M9", 150.08, 262.5],
  ["M9", 195.08, 250.5], ["M9", 195.08, 256.5], ["M9", 195.08, 262.5],
  ["M9", 204.08, 250.5], ["M9", 204.08, 256.5], ["M9", 204.08, 262.5],
  ["M9", 249.08, 250.5], ["M9", 249.08, 256.5], ["M9", 249.08, 262.5],
  ["M9", 258.08, 250.5], ["M9", 258.08, 256.5], ["M9", 258.08, 262.5],
  ["M9", 303.08, 250.5], ["M9", 303.08, 256.5], ["M9", 303.08, 262.5],
  ["M9", 312.08, 250.5], ["M9", 312.08, 256.5], ["M9", 312.08, 262.5],
  ["M9", 357.08, 250.5], ["M9", 357.08, 256.5], ["M9", 357.08, 262.5],
  ["M9", 366.08, 250.5], ["M9", 366.08, 256.5], ["M9", 366.08, 262.5],
  ["M9", 411.08, 250.5], ["M9", 411.08, 256.5], ["M9", 411.08, 262.5],
  ["M9", 420.08, 250.5], ["M9", 420.08, 256.5], ["M9", 420.08, 262.5],
  ["M9", 465.08, 250.5], ["M9", 465.08, 256.5], ["M9", 465.08, 262.5],
  ["M9", 474.08, 250.5], ["M9", 474.08, 256.5], ["M9", 474.08, 262.5],
  ["M9", 519.08, 250.5], ["M9", 519.08, 256.5], ["M9", 519.08, 262.5],
  ["M9", 528.08, 250.5], ["M9", 528.08, 256.5], ["M9", 528.08, 262.5],
  ["M9", 573.08, 250.5], ["M9", 573.08, 256.5], ["M9", 573.08, 262.5],
  ["M9", 582.08, 250.5], ["M9", 582.08, 256.5], ["M9", 582.08, 262.5],
  ["M9", 627.08, 250.5], ["M9", 627.08, 256.5], ["M9", 627.08, 262.5],
  ["M9", 636.08, 250.5], ["M9", 636.08, 256.5], ["M9", 636.08, 262.5],
  ["M9", 33.08, 304.5], ["M9", 33.08, 310.5], ["M9", 33.08, 316.5],
  ["M9", 42.08, 304.5], ["M9", 42.08, 310.5], ["M9", 42.08, 316.5],
  ["M9", 87.08, 304.5], ["M9", 87.08, 310.5], ["M9", 87.08, 316.5],
  ["M9", 96.08, 304.5], ["M9", 96.08, 310.5], ["M9", 96.08, 316.5],
  ["M9", 141.08, 304.5], ["M9", 141.08, 310.5], ["M9", 141.08, 316.5],
  ["M9", 150.08, 304.5], ["M9", 150.08, 310.5], ["M9", 150.08, 316.5],
  ["M9", 195.08, 304.5], ["M9", 195.08, 310.5], ["M9", 195.08, 316.5],
  ["M9", 204.08, 304.5], ["M9", 204.08, 310.5], ["M9", 204.08, 316.5],
  ["M9", 249.08, 304.5], ["M9", 249.08, 310.5], ["M9", 249.08, 316.5],
  ["M9", 258.08, 304.5], ["M9", 258.08, 310.5], ["M9", 258.08, 316.5],
  ["M9", 303.08, 304.5], ["M9", 303.08, 310.5], ["M9", 303.08, 316.5],
  ["M9", 312.08, 304.5], ["M9", 312.08, 310.5], ["M9", 312.08, 316.5],
  ["M9", 357.08, 304.5], ["M9", 357.08, 310.5], ["M9", 357.08, 316.5],
  ["M9", 366.08, 304.5], ["M9", 366.08, 310.5], ["M9", 366.08, 316.5],
  ["M9", 411.08, 304.5], ["M9", 411.08, 310.5], ["M9", 411.08, 316.5],
  ["M9", 420.08, 304.5], ["M9", 420.08, 310.5], ["M9", 420.08, 316.5],
  ["M9", 465.08, 304.5], ["M9", 465.08, 310.5], ["M9", 465.08, 316.5],
  ["M9", 474.08, 304.5], ["M9", 474.08, 310.5], ["M9", 474.08, 316.5],
  ["M9", 519.08, 304.5], ["M9", 519.08, 310.5], ["M9", 519.08, 316.5],
  ["M9", 528.08, 304.5], ["M9", 528.08, 310.5], ["M9", 528.08, 316.5],
  ["M9", 573.08, 304.5], ["M9", 573.08, 310.5], ["M9", 573.08, 316.5],
  ["M9", 582.08, 304.5], ["M9", 582.08, 310.5], ["M9", 582.08, 316.5],
  ["M9", 627.08, 304.5], ["M9", 627.08, 310.5], ["M9", 627.08, 316.5],
  ["M9", 636.08, 304.5], ["M9", 636.08, 310.5], ["M9", 636.08, 316.5]
]
