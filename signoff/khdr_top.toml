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
to = ["u_ring_station.access_address", "u_ring_station.access_write", "u_ring_station.access_write_data"]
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
