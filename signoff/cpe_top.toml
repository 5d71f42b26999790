# cpe_top: the top level with eight hardened lanes
include = "signoff/cpe_top.limits.toml"
design = "designs/cpe_top.json"
patience = 8

[files]
synth = "build/flow/cpe_top/1_synth.v"
odb = "build/flow/cpe_top/6_final.odb"
gds = "build/flow/cpe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_top.shift.sdc"]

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

[[macro]]
name = "cpe_lane"
lef = "build/flow/cpe_lane/cpe_lane.lef"
gds = "build/flow/cpe_lane/6_final.gds"
lib = { slow = "build/flow/cpe_lane/cpe_lane_SS.lib", fast = "build/flow/cpe_lane/cpe_lane_FF.lib", typical = "build/flow/cpe_lane/cpe_lane_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
