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
lef = "build/top/abstract/khdr_part.lef"
gds = "build/part/final/khdr_part.gds"
lib = { slow = "build/top/abstract/khdr_part_ss.lib", typical = "build/top/abstract/khdr_part_tt.lib", fast = "build/top/abstract/khdr_part_ff.lib" }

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
