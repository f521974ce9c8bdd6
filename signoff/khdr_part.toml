include = "signoff/khdr_part.limits.toml"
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
input_ns = [0.01, 0.52]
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
