# cpe_lane: the lane partition, tested where it stands in the top
include = "signoff/cpe_lane.limits.toml"
design = "designs/cpe_lane.json"
patience = 4

[files]
synth = "build/flow/cpe_lane/1_synth.v"
odb = "build/flow/cpe_lane/6_final.odb"
gds = "build/flow/cpe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
