include = ["signoff/khdr_part.limits.toml", "signoff/khdr_part.feed.toml"]
design = "designs/khdr_part.json"
patience = 2

[files]
synth = "build/synth/khdr_part/khdr_part.v"
def = "build/part/final/khdr_part.def"
gds = "build/part/final/khdr_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/khdr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khdr_part/shift.sdc"]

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

# partition budgets from the Koyukuk-HDR port budgets, first issue
[[timing.port]]
name = "hb_*"
input_ns = [0.02, 0.58]

[[timing.port]]
name = "co_*"
input_ns = [0.02, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "cd_*"
input_ns = [0.02, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "hg_*"
input_ns = [0.02, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "pf_*"
input_ns = [0.02, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "cr_*"
output_ns = [0.0, 0.58]

[[timing.port]]
name = "pay_*"
input_ns = [-0.01, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "egr_*"
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ring_i_*"
input_ns = [0.02, 4.0]

[[timing.port]]
name = "ring_o_*"
output_ns = [0.0, 4.0]

# chain 3 holds the ring_clk flops
[[timing.port]]
name = "scan_in[3]"
input_ns = [0.02, 4.0]

[[timing.port]]
name = "scan_out[3]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.02, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# pay_sop is not read: the first beat after an end of payload, or after the core reset, starts the next payload
[[allow]]
what = "unread_input"
names = ["pay_sop"]
reason = "the partition takes the first beat after an end of payload or a core reset as a payload's first beat (Koyukuk-HDR interface specification, section Payload)"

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
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_ring_station.u_core_reset.first_stage", "u_ring_station.u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-stage synchronizer in clk and, for the ring station, in ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through a two-stage synchronizer in ring_clk"

# stated behaviour inside the design that no port shows, each a surviving mutant of the partition's draw
[[fault]]
patch = "tests/faults/read_bank_every_edge.patch"
command = "make check-internal"
says = "u_read_bank_check: read-bank register changed"

[[fault]]
patch = "tests/faults/count_buffer_gate_without_reset.patch"
command = "make check-internal"
says = "u_buffer0_gate_check: clock gate enable is"

[[fault]]
patch = "tests/faults/grant_skips_index_32.patch"
command = "make check-internal"
says = "u_grant_order_check: granted index 33"

[[fault]]
patch = "tests/faults/free_valid_without_reset.patch"
command = "make check-internal"
says = "u_free_valid_check: valid is"

# a take in a hand-out edge, which eight co_ credits make reachable, keeps every credit only through the hand-out's delay
[[fault]]
patch = "tests/faults/handout_ignores_take.patch"
command = "make prove-mutants COUNT_FAULTS= PROOF_TASKS=count_handout:registered"
says = "FAIL count_handout registered"
