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

# scan chains of the ring_clk flops: the top's chain 3 and each partition's last chain
[[timing.port]]
name = "scan_in[3]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[3]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[23]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[23]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[27]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[27]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[31]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[31]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in[35]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[35]"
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
from = ["rst_n"]
to = ["u_part*.pay_data", "u_part*.pay_empty", "u_part*.pay_eop", "u_part*.pay_offset", "u_part*.pay_tag"]
modes = ["func"]
reason = "the top's payload gates open on each partition's pay_ready, which rst_n forces low at any moment, so the gated lines fall to zero as the core reset asserts; a beat that the partition takes at that edge on its registered ready may hold zeros or unsettled bits and is cleared with the domain, and as the reset is released the registered ready is still low, so the lines stay at zero"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "mode func holds scan_en at 0, so no register in a partition reads its scan inputs; the chains shift in mode shift alone"

# stated behaviour inside the design that no port shows, each a surviving mutant of the top's draw
[[fault]]
patch = "tests/faults/lookup_gate_without_reset.patch"
command = "make check-internal"
says = "u_lookup_stage_gate_check: clock gate enable is"

[[fault]]
patch = "tests/faults/read_bank_every_edge.patch"
command = "make check-internal"
says = "u_read_bank_check: read-bank register changed"

[[fault]]
patch = "tests/faults/header_sram_enable_stuck.patch"
command = "make check-internal"
says = "u_high.u_enable_check: enable is 1 with no access requested"

[[fault]]
patch = "tests/faults/reset_sync_first_stage_stuck.patch"
command = "make check-internal"
says = "u_release_check: rst_n_sync is 1 after 3 edges with rst_n high"

[[fault]]
patch = "tests/faults/lookup_valid_without_reset.patch"
command = "make check-internal"
says = "u_lookup_stage_valid_check: valid is"

# a counter's high bits change only after 2^26 events, which the proof shows from any start state
[[fault]]
patch = "tests/faults/packet_count_bit_26_stuck.patch"
command = "make prove-mutants COUNTER_FAULTS= PROOF_TASKS=top_counters:counting"
says = "FAIL top_counters counting"

# the partition's mismatch counter after 2^17 events, which the directed run's flood of stray payloads also reaches
[[fault]]
patch = "tests/faults/mismatch_count_bit_17_stuck.patch"
command = "make prove-mutants PART_COUNTER_FAULTS= PROOF_TASKS=part_counters:counting"
says = "FAIL part_counters counting"

# the partition's IR run is fed where the top's M7 straps cross its M6 pins, as the top's grid stage writes them
[[rebuilt]]
committed = "signoff/khdr_part.feed.toml"
built = "build/top/khdr_part.feed.toml"

# supply bumps on M9, 72 for each rail, in columns 53.184 um apart (three to a partition column) and rows 54 um apart
# each partition draws its current on its centre column, which lies midway between a VDD column 12 um to its west and a VSS
# column 12 um to its east, and the VSS rows are 27 um above the VDD rows, so that neighbouring bumps are 36 to 40 um apart
# each bump is a 16 um pad, given as three points along each M9 strap of its rail under it
[power]
sources.VDD = [
  ["M9", 16.784, 7.5], ["M9", 16.784, 13.5], ["M9", 16.784, 19.5], ["M9", 22.921, 7.5], ["M9", 22.921, 13.5], ["M9", 22.921, 19.5],
  ["M9", 72.017, 7.5], ["M9", 72.017, 13.5], ["M9", 72.017, 19.5], ["M9", 78.154, 7.5], ["M9", 78.154, 13.5], ["M9", 78.154, 19.5],
  ["M9", 121.113, 7.5], ["M9", 121.113, 13.5], ["M9", 121.113, 19.5], ["M9", 127.250, 7.5], ["M9", 127.250, 13.5], ["M9", 127.250, 19.5], ["M9", 133.387, 7.5], ["M9", 133.387, 13.5], ["M9", 133.387, 19.5],
  ["M9", 176.346, 7.5], ["M9", 176.346, 13.5], ["M9", 176.346, 19.5], ["M9", 182.483, 7.5], ["M9", 182.483, 13.5], ["M9", 182.483, 19.5],
  ["M9", 231.579, 7.5], ["M9", 231.579, 13.5], ["M9", 231.579, 19.5], ["M9", 237.716, 7.5], ["M9", 237.716, 13.5], ["M9", 237.716, 19.5],
  ["M9", 280.675, 7.5], ["M9", 280.675, 13.5], ["M9", 280.675, 19.5], ["M9", 286.812, 7.5], ["M9", 286.812, 13.5], ["M9", 286.812, 19.5], ["M9", 292.949, 7.5], ["M9", 292.949, 13.5], ["M9", 292.949, 19.5],
  ["M9", 335.908, 7.5], ["M9", 335.908, 13.5], ["M9", 335.908, 19.5], ["M9", 342.045, 7.5], ["M9", 342.045, 13.5], ["M9", 342.045, 19.5],
  ["M9", 391.141, 7.5], ["M9", 391.141, 13.5], ["M9", 391.141, 19.5], ["M9", 397.278, 7.5], ["M9", 397.278, 13.5], ["M9", 397.278, 19.5],
  ["M9", 440.237, 7.5], ["M9", 440.237, 13.5], ["M9", 440.237, 19.5], ["M9", 446.374, 7.5], ["M9", 446.374, 13.5], ["M9", 446.374, 19.5], ["M9", 452.511, 7.5], ["M9", 452.511, 13.5], ["M9", 452.511, 19.5],
  ["M9", 495.470, 7.5], ["M9", 495.470, 13.5], ["M9", 495.470, 19.5], ["M9", 501.607, 7.5], ["M9", 501.607, 13.5], ["M9", 501.607, 19.5],
  ["M9", 550.703, 7.5], ["M9", 550.703, 13.5], ["M9", 550.703, 19.5], ["M9", 556.840, 7.5], ["M9", 556.840, 13.5], ["M9", 556.840, 19.5],
  ["M9", 599.799, 7.5], ["M9", 599.799, 13.5], ["M9", 599.799, 19.5], ["M9", 605.936, 7.5], ["M9", 605.936, 13.5], ["M9", 605.936, 19.5], ["M9", 612.073, 7.5], ["M9", 612.073, 13.5], ["M9", 612.073, 19.5],
  ["M9", 16.784, 61.5], ["M9", 16.784, 67.5], ["M9", 16.784, 73.5], ["M9", 22.921, 61.5], ["M9", 22.921, 67.5], ["M9", 22.921, 73.5],
  ["M9", 72.017, 61.5], ["M9", 72.017, 67.5], ["M9", 72.017, 73.5], ["M9", 78.154, 61.5], ["M9", 78.154, 67.5], ["M9", 78.154, 73.5],
  ["M9", 121.113, 61.5], ["M9", 121.113, 67.5], ["M9", 121.113, 73.5], ["M9", 127.250, 61.5], ["M9", 127.250, 67.5], ["M9", 127.250, 73.5], ["M9", 133.387, 61.5], ["M9", 133.387, 67.5], ["M9", 133.387, 73.5],
  ["M9", 176.346, 61.5], ["M9", 176.346, 67.5], ["M9", 176.346, 73.5], ["M9", 182.483, 61.5], ["M9", 182.483, 67.5], ["M9", 182.483, 73.5],
  ["M9", 231.579, 61.5], ["M9", 231.579, 67.5], ["M9", 231.579, 73.5], ["M9", 237.716, 61.5], ["M9", 237.716, 67.5], ["M9", 237.716, 73.5],
  ["M9", 280.675, 61.5], ["M9", 280.675, 67.5], ["M9", 280.675, 73.5], ["M9", 286.812, 61.5], ["M9", 286.812, 67.5], ["M9", 286.812, 73.5], ["M9", 292.949, 61.5], ["M9", 292.949, 67.5], ["M9", 292.949, 73.5],
  ["M9", 335.908, 61.5], ["M9", 335.908, 67.5], ["M9", 335.908, 73.5], ["M9", 342.045, 61.5], ["M9", 342.045, 67.5], ["M9", 342.045, 73.5],
  ["M9", 391.141, 61.5], ["M9", 391.141, 67.5], ["M9", 391.141, 73.5], ["M9", 397.278, 61.5], ["M9", 397.278, 67.5], ["M9", 397.278, 73.5],
  ["M9", 440.237, 61.5], ["M9", 440.237, 67.5], ["M9", 440.237, 73.5], ["M9", 446.374, 61.5], ["M9", 446.374, 67.5], ["M9", 446.374, 73.5], ["M9", 452.511, 61.5], ["M9", 452.511, 67.5], ["M9", 452.511, 73.5],
  ["M9", 495.470, 61.5], ["M9", 495.470, 67.5], ["M9", 495.470, 73.5], ["M9", 501.607, 61.5], ["M9", 501.607, 67.5], ["M9", 501.607, 73.5],
  ["M9", 550.703, 61.5], ["M9", 550.703, 67.5], ["M9", 550.703, 73.5], ["M9", 556.840, 61.5], ["M9", 556.840, 67.5], ["M9", 556.840, 73.5],
  ["M9", 599.799, 61.5], ["M9", 599.799, 67.5], ["M9", 599.799, 73.5], ["M9", 605.936, 61.5], ["M9", 605.936, 67.5], ["M9", 605.936, 73.5], ["M9", 612.073, 61.5], ["M9", 612.073, 67.5], ["M9", 612.073, 73.5],
  ["M9", 16.784, 115.5], ["M9", 16.784, 121.5], ["M9", 16.784, 127.5], ["M9", 22.921, 115.5], ["M9", 22.921, 121.5], ["M9", 22.921, 127.5],
  ["M9", 72.017, 115.5], ["M9", 72.017, 121.5], ["M9", 72.017, 127.5], ["M9", 78.154, 115.5], ["M9", 78.154, 121.5], ["M9", 78.154, 127.5],
  ["M9", 121.113, 115.5], ["M9", 121.113, 121.5], ["M9", 121.113, 127.5], ["M9", 127.250, 115.5], ["M9", 127.250, 121.5], ["M9", 127.250, 127.5], ["M9", 133.387, 115.5], ["M9", 133.387, 121.5], ["M9", 133.387, 127.5],
  ["M9", 176.346, 115.5], ["M9", 176.346, 121.5], ["M9", 176.346, 127.5], ["M9", 182.483, 115.5], ["M9", 182.483, 121.5], ["M9", 182.483, 127.5],
  ["M9", 231.579, 115.5], ["M9", 231.579, 121.5], ["M9", 231.579, 127.5], ["M9", 237.716, 115.5], ["M9", 237.716, 121.5], ["M9", 237.716, 127.5],
  ["M9", 280.675, 115.5], ["M9", 280.675, 121.5], ["M9", 280.675, 127.5], ["M9", 286.812, 115.5], ["M9", 286.812, 121.5], ["M9", 286.812, 127.5], ["M9", 292.949, 115.5], ["M9", 292.949, 121.5], ["M9", 292.949, 127.5],
  ["M9", 335.908, 115.5], ["M9", 335.908, 121.5], ["M9", 335.908, 127.5], ["M9", 342.045, 115.5], ["M9", 342.045, 121.5], ["M9", 342.045, 127.5],
  ["M9", 391.141, 115.5], ["M9", 391.141, 121.5], ["M9", 391.141, 127.5], ["M9", 397.278, 115.5], ["M9", 397.278, 121.5], ["M9", 397.278, 127.5],
  ["M9", 440.237, 115.5], ["M9", 440.237, 121.5], ["M9", 440.237, 127.5], ["M9", 446.374, 115.5], ["M9", 446.374, 121.5], ["M9", 446.374, 127.5], ["M9", 452.511, 115.5], ["M9", 452.511, 121.5], ["M9", 452.511, 127.5],
  ["M9", 495.470, 115.5], ["M9", 495.470, 121.5], ["M9", 495.470, 127.5], ["M9", 501.607, 115.5], ["M9", 501.607, 121.5], ["M9", 501.607, 127.5],
  ["M9", 550.703, 115.5], ["M9", 550.703, 121.5], ["M9", 550.703, 127.5], ["M9", 556.840, 115.5], ["M9", 556.840, 121.5], ["M9", 556.840, 127.5],
  ["M9", 599.799, 115.5], ["M9", 599.799, 121.5], ["M9", 599.799, 127.5], ["M9", 605.936, 115.5], ["M9", 605.936, 121.5], ["M9", 605.936, 127.5], ["M9", 612.073, 115.5], ["M9", 612.073, 121.5], ["M9", 612.073, 127.5],
  ["M9", 16.784, 169.5], ["M9", 16.784, 175.5], ["M9", 16.784, 181.5], ["M9", 22.921, 169.5], ["M9", 22.921, 175.5], ["M9", 22.921, 181.5],
  ["M9", 72.017, 169.5], ["M9", 72.017, 175.5], ["M9", 72.017, 181.5], ["M9", 78.154, 169.5], ["M9", 78.154, 175.5], ["M9", 78.154, 181.5],
  ["M9", 121.113, 169.5], ["M9", 121.113, 175.5], ["M9", 121.113, 181.5], ["M9", 127.250, 169.5], ["M9", 127.250, 175.5], ["M9", 127.250, 181.5], ["M9", 133.387, 169.5], ["M9", 133.387, 175.5], ["M9", 133.387, 181.5],
  ["M9", 176.346, 169.5], ["M9", 176.346, 175.5], ["M9", 176.346, 181.5], ["M9", 182.483, 169.5], ["M9", 182.483, 175.5], ["M9", 182.483, 181.5],
  ["M9", 231.579, 169.5], ["M9", 231.579, 175.5], ["M9", 231.579, 181.5], ["M9", 237.716, 169.5], ["M9", 237.716, 175.5], ["M9", 237.716, 181.5],
  ["M9", 280.675, 169.5], ["M9", 280.675, 175.5], ["M9", 280.675, 181.5], ["M9", 286.812, 169.5], ["M9", 286.812, 175.5], ["M9", 286.812, 181.5], ["M9", 292.949, 169.5], ["M9", 292.949, 175.5], ["M9", 292.949, 181.5],
  ["M9", 335.908, 169.5], ["M9", 335.908, 175.5], ["M9", 335.908, 181.5], ["M9", 342.045, 169.5], ["M9", 342.045, 175.5], ["M9", 342.045, 181.5],
  ["M9", 391.141, 169.5], ["M9", 391.141, 175.5], ["M9", 391.141, 181.5], ["M9", 397.278, 169.5], ["M9", 397.278, 175.5], ["M9", 397.278, 181.5],
  ["M9", 440.237, 169.5], ["M9", 440.237, 175.5], ["M9", 440.237, 181.5], ["M9", 446.374, 169.5], ["M9", 446.374, 175.5], ["M9", 446.374, 181.5], ["M9", 452.511, 169.5], ["M9", 452.511, 175.5], ["M9", 452.511, 181.5],
  ["M9", 495.470, 169.5], ["M9", 495.470, 175.5], ["M9", 495.470, 181.5], ["M9", 501.607, 169.5], ["M9", 501.607, 175.5], ["M9", 501.607, 181.5],
  ["M9", 550.703, 169.5], ["M9", 550.703, 175.5], ["M9", 550.703, 181.5], ["M9", 556.840, 169.5], ["M9", 556.840, 175.5], ["M9", 556.840, 181.5],
  ["M9", 599.799, 169.5], ["M9", 599.799, 175.5], ["M9", 599.799, 181.5], ["M9", 605.936, 169.5], ["M9", 605.936, 175.5], ["M9", 605.936, 181.5], ["M9", 612.073, 169.5], ["M9", 612.073, 175.5], ["M9", 612.073, 181.5],
  ["M9", 16.784, 223.5], ["M9", 16.784, 229.5], ["M9", 16.784, 235.5], ["M9", 22.921, 223.5], ["M9", 22.921, 229.5], ["M9", 22.921, 235.5],
  ["M9", 72.017, 223.5], ["M9", 72.017, 229.5], ["M9", 72.017, 235.5], ["M9", 78.154, 223.5], ["M9", 78.154, 229.5], ["M9", 78.154, 235.5],
  ["M9", 121.113, 223.5], ["M9", 121.113, 229.5], ["M9", 121.113, 235.5], ["M9", 127.250, 223.5], ["M9", 127.250, 229.5], ["M9", 127.250, 235.5], ["M9", 133.387, 223.5], ["M9", 133.387, 229.5], ["M9", 133.387, 235.5],
  ["M9", 176.346, 223.5], ["M9", 176.346, 229.5], ["M9", 176.346, 235.5], ["M9", 182.483, 223.5], ["M9", 182.483, 229.5], ["M9", 182.483, 235.5],
  ["M9", 231.579, 223.5], ["M9", 231.579, 229.5], ["M9", 231.579, 235.5], ["M9", 237.716, 223.5], ["M9", 237.716, 229.5], ["M9", 237.716, 235.5],
  ["M9", 280.675, 223.5], ["M9", 280.675, 229.5], ["M9", 280.675, 235.5], ["M9", 286.812, 223.5], ["M9", 286.812, 229.5], ["M9", 286.812, 235.5], ["M9", 292.949, 223.5], ["M9", 292.949, 229.5], ["M9", 292.949, 235.5],
  ["M9", 335.908, 223.5], ["M9", 335.908, 229.5], ["M9", 335.908, 235.5], ["M9", 342.045, 223.5], ["M9", 342.045, 229.5], ["M9", 342.045, 235.5],
  ["M9", 391.141, 223.5], ["M9", 391.141, 229.5], ["M9", 391.141, 235.5], ["M9", 397.278, 223.5], ["M9", 397.278, 229.5], ["M9", 397.278, 235.5],
  ["M9", 440.237, 223.5], ["M9", 440.237, 229.5], ["M9", 440.237, 235.5], ["M9", 446.374, 223.5], ["M9", 446.374, 229.5], ["M9", 446.374, 235.5], ["M9", 452.511, 223.5], ["M9", 452.511, 229.5], ["M9", 452.511, 235.5],
  ["M9", 495.470, 223.5], ["M9", 495.470, 229.5], ["M9", 495.470, 235.5], ["M9", 501.607, 223.5], ["M9", 501.607, 229.5], ["M9", 501.607, 235.5],
  ["M9", 550.703, 223.5], ["M9", 550.703, 229.5], ["M9", 550.703, 235.5], ["M9", 556.840, 223.5], ["M9", 556.840, 229.5], ["M9", 556.840, 235.5],
  ["M9", 599.799, 223.5], ["M9", 599.799, 229.5], ["M9", 599.799, 235.5], ["M9", 605.936, 223.5], ["M9", 605.936, 229.5], ["M9", 605.936, 235.5], ["M9", 612.073, 223.5], ["M9", 612.073, 229.5], ["M9", 612.073, 235.5],
  ["M9", 16.784, 277.5], ["M9", 16.784, 283.5], ["M9", 16.784, 289.5], ["M9", 22.921, 277.5], ["M9", 22.921, 283.5], ["M9", 22.921, 289.5],
  ["M9", 72.017, 277.5], ["M9", 72.017, 283.5], ["M9", 72.017, 289.5], ["M9", 78.154, 277.5], ["M9", 78.154, 283.5], ["M9", 78.154, 289.5],
  ["M9", 121.113, 277.5], ["M9", 121.113, 283.5], ["M9", 121.113, 289.5], ["M9", 127.250, 277.5], ["M9", 127.250, 283.5], ["M9", 127.250, 289.5], ["M9", 133.387, 277.5], ["M9", 133.387, 283.5], ["M9", 133.387, 289.5],
  ["M9", 176.346, 277.5], ["M9", 176.346, 283.5], ["M9", 176.346, 289.5], ["M9", 182.483, 277.5], ["M9", 182.483, 283.5], ["M9", 182.483, 289.5],
  ["M9", 231.579, 277.5], ["M9", 231.579, 283.5], ["M9", 231.579, 289.5], ["M9", 237.716, 277.5], ["M9", 237.716, 283.5], ["M9", 237.716, 289.5],
  ["M9", 280.675, 277.5], ["M9", 280.675, 283.5], ["M9", 280.675, 289.5], ["M9", 286.812, 277.5], ["M9", 286.812, 283.5], ["M9", 286.812, 289.5], ["M9", 292.949, 277.5], ["M9", 292.949, 283.5], ["M9", 292.949, 289.5],
  ["M9", 335.908, 277.5], ["M9", 335.908, 283.5], ["M9", 335.908, 289.5], ["M9", 342.045, 277.5], ["M9", 342.045, 283.5], ["M9", 342.045, 289.5],
  ["M9", 391.141, 277.5], ["M9", 391.141, 283.5], ["M9", 391.141, 289.5], ["M9", 397.278, 277.5], ["M9", 397.278, 283.5], ["M9", 397.278, 289.5],
  ["M9", 440.237, 277.5], ["M9", 440.237, 283.5], ["M9", 440.237, 289.5], ["M9", 446.374, 277.5], ["M9", 446.374, 283.5], ["M9", 446.374, 289.5], ["M9", 452.511, 277.5], ["M9", 452.511, 283.5], ["M9", 452.511, 289.5],
  ["M9", 495.470, 277.5], ["M9", 495.470, 283.5], ["M9", 495.470, 289.5], ["M9", 501.607, 277.5], ["M9", 501.607, 283.5], ["M9", 501.607, 289.5],
  ["M9", 550.703, 277.5], ["M9", 550.703, 283.5], ["M9", 550.703, 289.5], ["M9", 556.840, 277.5], ["M9", 556.840, 283.5], ["M9", 556.840, 289.5],
  ["M9", 599.799, 277.5], ["M9", 599.799, 283.5], ["M9", 599.799, 289.5], ["M9", 605.936, 277.5], ["M9", 605.936, 283.5], ["M9", 605.936, 289.5], ["M9", 612.073, 277.5], ["M9", 612.073, 283.5], ["M9", 612.073, 289.5]
]
sources.VSS = [
  ["M9", 38.263, 34.5], ["M9", 38.263, 40.5], ["M9", 38.263, 46.5], ["M9", 44.400, 34.5], ["M9", 44.400, 40.5], ["M9", 44.400, 46.5], ["M9", 50.537, 34.5], ["M9", 50.537, 40.5], ["M9", 50.537, 46.5],
  ["M9", 93.496, 34.5], ["M9", 93.496, 40.5], ["M9", 93.496, 46.5], ["M9", 99.633, 34.5], ["M9", 99.633, 40.5], ["M9", 99.633, 46.5],
  ["M9", 148.729, 34.5], ["M9", 148.729, 40.5], ["M9", 148.729, 46.5], ["M9", 154.866, 34.5], ["M9", 154.866, 40.5], ["M9", 154.866, 46.5],
  ["M9", 197.825, 34.5], ["M9", 197.825, 40.5], ["M9", 197.825, 46.5], ["M9", 203.962, 34.5], ["M9", 203.962, 40.5], ["M9", 203.962, 46.5], ["M9", 210.099, 34.5], ["M9", 210.099, 40.5], ["M9", 210.099, 46.5],
  ["M9", 253.058, 34.5], ["M9", 253.058, 40.5], ["M9", 253.058, 46.5], ["M9", 259.195, 34.5], ["M9", 259.195, 40.5], ["M9", 259.195, 46.5],
  ["M9", 308.291, 34.5], ["M9", 308.291, 40.5], ["M9", 308.291, 46.5], ["M9", 314.428, 34.5], ["M9", 314.428, 40.5], ["M9", 314.428, 46.5],
  ["M9", 357.387, 34.5], ["M9", 357.387, 40.5], ["M9", 357.387, 46.5], ["M9", 363.524, 34.5], ["M9", 363.524, 40.5], ["M9", 363.524, 46.5], ["M9", 369.661, 34.5], ["M9", 369.661, 40.5], ["M9", 369.661, 46.5],
  ["M9", 412.620, 34.5], ["M9", 412.620, 40.5], ["M9", 412.620, 46.5], ["M9", 418.757, 34.5], ["M9", 418.757, 40.5], ["M9", 418.757, 46.5],
  ["M9", 467.853, 34.5], ["M9", 467.853, 40.5], ["M9", 467.853, 46.5], ["M9", 473.990, 34.5], ["M9", 473.990, 40.5], ["M9", 473.990, 46.5],
  ["M9", 516.949, 34.5], ["M9", 516.949, 40.5], ["M9", 516.949, 46.5], ["M9", 523.086, 34.5], ["M9", 523.086, 40.5], ["M9", 523.086, 46.5], ["M9", 529.223, 34.5], ["M9", 529.223, 40.5], ["M9", 529.223, 46.5],
  ["M9", 572.182, 34.5], ["M9", 572.182, 40.5], ["M9", 572.182, 46.5], ["M9", 578.319, 34.5], ["M9", 578.319, 40.5], ["M9", 578.319, 46.5],
  ["M9", 627.415, 34.5], ["M9", 627.415, 40.5], ["M9", 627.415, 46.5], ["M9", 633.552, 34.5], ["M9", 633.552, 40.5], ["M9", 633.552, 46.5],
  ["M9", 38.263, 88.5], ["M9", 38.263, 94.5], ["M9", 38.263, 100.5], ["M9", 44.400, 88.5], ["M9", 44.400, 94.5], ["M9", 44.400, 100.5], ["M9", 50.537, 88.5], ["M9", 50.537, 94.5], ["M9", 50.537, 100.5],
  ["M9", 93.496, 88.5], ["M9", 93.496, 94.5], ["M9", 93.496, 100.5], ["M9", 99.633, 88.5], ["M9", 99.633, 94.5], ["M9", 99.633, 100.5],
  ["M9", 148.729, 88.5], ["M9", 148.729, 94.5], ["M9", 148.729, 100.5], ["M9", 154.866, 88.5], ["M9", 154.866, 94.5], ["M9", 154.866, 100.5],
  ["M9", 197.825, 88.5], ["M9", 197.825, 94.5], ["M9", 197.825, 100.5], ["M9", 203.962, 88.5], ["M9", 203.962, 94.5], ["M9", 203.962, 100.5], ["M9", 210.099, 88.5], ["M9", 210.099, 94.5], ["M9", 210.099, 100.5],
  ["M9", 253.058, 88.5], ["M9", 253.058, 94.5], ["M9", 253.058, 100.5], ["M9", 259.195, 88.5], ["M9", 259.195, 94.5], ["M9", 259.195, 100.5],
  ["M9", 308.291, 88.5], ["M9", 308.291, 94.5], ["M9", 308.291, 100.5], ["M9", 314.428, 88.5], ["M9", 314.428, 94.5], ["M9", 314.428, 100.5],
  ["M9", 357.387, 88.5], ["M9", 357.387, 94.5], ["M9", 357.387, 100.5], ["M9", 363.524, 88.5], ["M9", 363.524, 94.5], ["M9", 363.524, 100.5], ["M9", 369.661, 88.5], ["M9", 369.661, 94.5], ["M9", 369.661, 100.5],
  ["M9", 412.620, 88.5], ["M9", 412.620, 94.5], ["M9", 412.620, 100.5], ["M9", 418.757, 88.5], ["M9", 418.757, 94.5], ["M9", 418.757, 100.5],
  ["M9", 467.853, 88.5], ["M9", 467.853, 94.5], ["M9", 467.853, 100.5], ["M9", 473.990, 88.5], ["M9", 473.990, 94.5], ["M9", 473.990, 100.5],
  ["M9", 516.949, 88.5], ["M9", 516.949, 94.5], ["M9", 516.949, 100.5], ["M9", 523.086, 88.5], ["M9", 523.086, 94.5], ["M9", 523.086, 100.5], ["M9", 529.223, 88.5], ["M9", 529.223, 94.5], ["M9", 529.223, 100.5],
  ["M9", 572.182, 88.5], ["M9", 572.182, 94.5], ["M9", 572.182, 100.5], ["M9", 578.319, 88.5], ["M9", 578.319, 94.5], ["M9", 578.319, 100.5],
  ["M9", 627.415, 88.5], ["M9", 627.415, 94.5], ["M9", 627.415, 100.5], ["M9", 633.552, 88.5], ["M9", 633.552, 94.5], ["M9", 633.552, 100.5],
  ["M9", 38.263, 142.5], ["M9", 38.263, 148.5], ["M9", 38.263, 154.5], ["M9", 44.400, 142.5], ["M9", 44.400, 148.5], ["M9", 44.400, 154.5], ["M9", 50.537, 142.5], ["M9", 50.537, 148.5], ["M9", 50.537, 154.5],
  ["M9", 93.496, 142.5], ["M9", 93.496, 148.5], ["M9", 93.496, 154.5], ["M9", 99.633, 142.5], ["M9", 99.633, 148.5], ["M9", 99.633, 154.5],
  ["M9", 148.729, 142.5], ["M9", 148.729, 148.5], ["M9", 148.729, 154.5], ["M9", 154.866, 142.5], ["M9", 154.866, 148.5], ["M9", 154.866, 154.5],
  ["M9", 197.825, 142.5], ["M9", 197.825, 148.5], ["M9", 197.825, 154.5], ["M9", 203.962, 142.5], ["M9", 203.962, 148.5], ["M9", 203.962, 154.5], ["M9", 210.099, 142.5], ["M9", 210.099, 148.5], ["M9", 210.099, 154.5],
  ["M9", 253.058, 142.5], ["M9", 253.058, 148.5], ["M9", 253.058, 154.5], ["M9", 259.195, 142.5], ["M9", 259.195, 148.5], ["M9", 259.195, 154.5],
  ["M9", 308.291, 142.5], ["M9", 308.291, 148.5], ["M9", 308.291, 154.5], ["M9", 314.428, 142.5], ["M9", 314.428, 148.5], ["M9", 314.428, 154.5],
  ["M9", 357.387, 142.5], ["M9", 357.387, 148.5], ["M9", 357.387, 154.5], ["M9", 363.524, 142.5], ["M9", 363.524, 148.5], ["M9", 363.524, 154.5], ["M9", 369.661, 142.5], ["M9", 369.661, 148.5], ["M9", 369.661, 154.5],
  ["M9", 412.620, 142.5], ["M9", 412.620, 148.5], ["M9", 412.620, 154.5], ["M9", 418.757, 142.5], ["M9", 418.757, 148.5], ["M9", 418.757, 154.5],
  ["M9", 467.853, 142.5], ["M9", 467.853, 148.5], ["M9", 467.853, 154.5], ["M9", 473.990, 142.5], ["M9", 473.990, 148.5], ["M9", 473.990, 154.5],
  ["M9", 516.949, 142.5], ["M9", 516.949, 148.5], ["M9", 516.949, 154.5], ["M9", 523.086, 142.5], ["M9", 523.086, 148.5], ["M9", 523.086, 154.5], ["M9", 529.223, 142.5], ["M9", 529.223, 148.5], ["M9", 529.223, 154.5],
  ["M9", 572.182, 142.5], ["M9", 572.182, 148.5], ["M9", 572.182, 154.5], ["M9", 578.319, 142.5], ["M9", 578.319, 148.5], ["M9", 578.319, 154.5],
  ["M9", 627.415, 142.5], ["M9", 627.415, 148.5], ["M9", 627.415, 154.5], ["M9", 633.552, 142.5], ["M9", 633.552, 148.5], ["M9", 633.552, 154.5],
  ["M9", 38.263, 196.5], ["M9", 38.263, 202.5], ["M9", 38.263, 208.5], ["M9", 44.400, 196.5], ["M9", 44.400, 202.5], ["M9", 44.400, 208.5], ["M9", 50.537, 196.5], ["M9", 50.537, 202.5], ["M9", 50.537, 208.5],
  ["M9", 93.496, 196.5], ["M9", 93.496, 202.5], ["M9", 93.496, 208.5], ["M9", 99.633, 196.5], ["M9", 99.633, 202.5], ["M9", 99.633, 208.5],
  ["M9", 148.729, 196.5], ["M9", 148.729, 202.5], ["M9", 148.729, 208.5], ["M9", 154.866, 196.5], ["M9", 154.866, 202.5], ["M9", 154.866, 208.5],
  ["M9", 197.825, 196.5], ["M9", 197.825, 202.5], ["M9", 197.825, 208.5], ["M9", 203.962, 196.5], ["M9", 203.962, 202.5], ["M9", 203.962, 208.5], ["M9", 210.099, 196.5], ["M9", 210.099, 202.5], ["M9", 210.099, 208.5],
  ["M9", 253.058, 196.5], ["M9", 253.058, 202.5], ["M9", 253.058, 208.5], ["M9", 259.195, 196.5], ["M9", 259.195, 202.5], ["M9", 259.195, 208.5],
  ["M9", 308.291, 196.5], ["M9", 308.291, 202.5], ["M9", 308.291, 208.5], ["M9", 314.428, 196.5], ["M9", 314.428, 202.5], ["M9", 314.428, 208.5],
  ["M9", 357.387, 196.5], ["M9", 357.387, 202.5], ["M9", 357.387, 208.5], ["M9", 363.524, 196.5], ["M9", 363.524, 202.5], ["M9", 363.524, 208.5], ["M9", 369.661, 196.5], ["M9", 369.661, 202.5], ["M9", 369.661, 208.5],
  ["M9", 412.620, 196.5], ["M9", 412.620, 202.5], ["M9", 412.620, 208.5], ["M9", 418.757, 196.5], ["M9", 418.757, 202.5], ["M9", 418.757, 208.5],
  ["M9", 467.853, 196.5], ["M9", 467.853, 202.5], ["M9", 467.853, 208.5], ["M9", 473.990, 196.5], ["M9", 473.990, 202.5], ["M9", 473.990, 208.5],
  ["M9", 516.949, 196.5], ["M9", 516.949, 202.5], ["M9", 516.949, 208.5], ["M9", 523.086, 196.5], ["M9", 523.086, 202.5], ["M9", 523.086, 208.5], ["M9", 529.223, 196.5], ["M9", 529.223, 202.5], ["M9", 529.223, 208.5],
  ["M9", 572.182, 196.5], ["M9", 572.182, 202.5], ["M9", 572.182, 208.5], ["M9", 578.319, 196.5], ["M9", 578.319, 202.5], ["M9", 578.319, 208.5],
  ["M9", 627.415, 196.5], ["M9", 627.415, 202.5], ["M9", 627.415, 208.5], ["M9", 633.552, 196.5], ["M9", 633.552, 202.5], ["M9", 633.552, 208.5],
  ["M9", 38.263, 250.5], ["M9", 38.263, 256.5], ["M9", 38.263, 262.5], ["M9", 44.400, 250.5], ["M9", 44.400, 256.5], ["M9", 44.400, 262.5], ["M9", 50.537, 250.5], ["M9", 50.537, 256.5], ["M9", 50.537, 262.5],
  ["M9", 93.496, 250.5], ["M9", 93.496, 256.5], ["M9", 93.496, 262.5], ["M9", 99.633, 250.5], ["M9", 99.633, 256.5], ["M9", 99.633, 262.5],
  ["M9", 148.729, 250.5], ["M9", 148.729, 256.5], ["M9", 148.729, 262.5], ["M9", 154.866, 250.5], ["M9", 154.866, 256.5], ["M9", 154.866, 262.5],
  ["M9", 197.825, 250.5], ["M9", 197.825, 256.5], ["M9", 197.825, 262.5], ["M9", 203.962, 250.5], ["M9", 203.962, 256.5], ["M9", 203.962, 262.5], ["M9", 210.099, 250.5], ["M9", 210.099, 256.5], ["M9", 210.099, 262.5],
  ["M9", 253.058, 250.5], ["M9", 253.058, 256.5], ["M9", 253.058, 262.5], ["M9", 259.195, 250.5], ["M9", 259.195, 256.5], ["M9", 259.195, 262.5],
  ["M9", 308.291, 250.5], ["M9", 308.291, 256.5], ["M9", 308.291, 262.5], ["M9", 314.428, 250.5], ["M9", 314.428, 256.5], ["M9", 314.428, 262.5],
  ["M9", 357.387, 250.5], ["M9", 357.387, 256.5], ["M9", 357.387, 262.5], ["M9", 363.524, 250.5], ["M9", 363.524, 256.5], ["M9", 363.524, 262.5], ["M9", 369.661, 250.5], ["M9", 369.661, 256.5], ["M9", 369.661, 262.5],
  ["M9", 412.620, 250.5], ["M9", 412.620, 256.5], ["M9", 412.620, 262.5], ["M9", 418.757, 250.5], ["M9", 418.757, 256.5], ["M9", 418.757, 262.5],
  ["M9", 467.853, 250.5], ["M9", 467.853, 256.5], ["M9", 467.853, 262.5], ["M9", 473.990, 250.5], ["M9", 473.990, 256.5], ["M9", 473.990, 262.5],
  ["M9", 516.949, 250.5], ["M9", 516.949, 256.5], ["M9", 516.949, 262.5], ["M9", 523.086, 250.5], ["M9", 523.086, 256.5], ["M9", 523.086, 262.5], ["M9", 529.223, 250.5], ["M9", 529.223, 256.5], ["M9", 529.223, 262.5],
  ["M9", 572.182, 250.5], ["M9", 572.182, 256.5], ["M9", 572.182, 262.5], ["M9", 578.319, 250.5], ["M9", 578.319, 256.5], ["M9", 578.319, 262.5],
  ["M9", 627.415, 250.5], ["M9", 627.415, 256.5], ["M9", 627.415, 262.5], ["M9", 633.552, 250.5], ["M9", 633.552, 256.5], ["M9", 633.552, 262.5],
  ["M9", 38.263, 304.5], ["M9", 38.263, 310.5], ["M9", 38.263, 316.5], ["M9", 44.400, 304.5], ["M9", 44.400, 310.5], ["M9", 44.400, 316.5], ["M9", 50.537, 304.5], ["M9", 50.537, 310.5], ["M9", 50.537, 316.5],
  ["M9", 93.496, 304.5], ["M9", 93.496, 310.5], ["M9", 93.496, 316.5], ["M9", 99.633, 304.5], ["M9", 99.633, 310.5], ["M9", 99.633, 316.5],
  ["M9", 148.729, 304.5], ["M9", 148.729, 310.5], ["M9", 148.729, 316.5], ["M9", 154.866, 304.5], ["M9", 154.866, 310.5], ["M9", 154.866, 316.5],
  ["M9", 197.825, 304.5], ["M9", 197.825, 310.5], ["M9", 197.825, 316.5], ["M9", 203.962, 304.5], ["M9", 203.962, 310.5], ["M9", 203.962, 316.5], ["M9", 210.099, 304.5], ["M9", 210.099, 310.5], ["M9", 210.099, 316.5],
  ["M9", 253.058, 304.5], ["M9", 253.058, 310.5], ["M9", 253.058, 316.5], ["M9", 259.195, 304.5], ["M9", 259.195, 310.5], ["M9", 259.195, 316.5],
  ["M9", 308.291, 304.5], ["M9", 308.291, 310.5], ["M9", 308.291, 316.5], ["M9", 314.428, 304.5], ["M9", 314.428, 310.5], ["M9", 314.428, 316.5],
  ["M9", 357.387, 304.5], ["M9", 357.387, 310.5], ["M9", 357.387, 316.5], ["M9", 363.524, 304.5], ["M9", 363.524, 310.5], ["M9", 363.524, 316.5], ["M9", 369.661, 304.5], ["M9", 369.661, 310.5], ["M9", 369.661, 316.5],
  ["M9", 412.620, 304.5], ["M9", 412.620, 310.5], ["M9", 412.620, 316.5], ["M9", 418.757, 304.5], ["M9", 418.757, 310.5], ["M9", 418.757, 316.5],
  ["M9", 467.853, 304.5], ["M9", 467.853, 310.5], ["M9", 467.853, 316.5], ["M9", 473.990, 304.5], ["M9", 473.990, 310.5], ["M9", 473.990, 316.5],
  ["M9", 516.949, 304.5], ["M9", 516.949, 310.5], ["M9", 516.949, 316.5], ["M9", 523.086, 304.5], ["M9", 523.086, 310.5], ["M9", 523.086, 316.5], ["M9", 529.223, 304.5], ["M9", 529.223, 310.5], ["M9", 529.223, 316.5],
  ["M9", 572.182, 304.5], ["M9", 572.182, 310.5], ["M9", 572.182, 316.5], ["M9", 578.319, 304.5], ["M9", 578.319, 310.5], ["M9", 578.319, 316.5],
  ["M9", 627.415, 304.5], ["M9", 627.415, 310.5], ["M9", 627.415, 316.5], ["M9", 633.552, 304.5], ["M9", 633.552, 310.5], ["M9", 633.552, 316.5]
]
