# cpe_lane: the lane partition, tested where it stands in the top
include = "signoff/cpe_lane.limits.toml"
design = "designs/cpe_lane.json"
patience = 4

[files]
synth = "build/flow/cpe_lane/1_synth.v"
odb = "build/flow/cpe_lane/6_final.odb"
gds = "build/flow/cpe_lane/6_final.gds"

# Port budgets of the partition (the project's, derived in doc/plan_physical.rst)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_last", "rx_credit"]
modes = ["func"]
input_ns = [0.44, 0.81]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_last", "tx_credit"]
modes = ["func"]
output_ns = [-0.45, 0.45]
against = "pin"

[[timing.port]]
name = ["cmd_*", "rsp_*", "al_*", "gr_*", "cz_*", "dz_*", "lane_enable", "link_up", "link_fault"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["cmd_*", "rsp_*", "al_*", "gr_*", "cz_*", "dz_*", "lane_enable", "link_up", "link_fault", "rx_data*", "rx_valid", "rx_last", "rx_credit", "tx_data*", "tx_valid", "tx_last", "tx_credit"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
