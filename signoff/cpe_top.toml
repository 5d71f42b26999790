# cpe_top: the top level with eight hardened lanes
include = "signoff/cpe_top.limits.toml"
design = "designs/cpe_top.json"
patience = 8

[files]
synth = "build/flow/cpe_top/1_synth.v"
odb = "build/flow/cpe_top/6_final.odb"
gds = "build/flow/cpe_top/6_final.gds"

# scan_clk also exists in func mode, as the reference of the scan ports
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# In shift mode every port is timed against scan_clk
[[timing.port]]
name = ["m_axi_*", "rx_data*", "rx_valid*", "rx_last*", "rx_credit*", "tx_data*", "tx_valid*", "tx_last*", "tx_credit*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
