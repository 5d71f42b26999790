# quartzsite-cpe top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "rx_fwd_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Link receive: data valid 440 ps either side of each rx_fwd_clk rising edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_valid*", "rx_last*", "rx_credit*"]
modes = ["func"]
input_ns = [0.44, 0.81]
against = "pin"

# Link transmit: data valid 450 ps either side of each tx_fwd_clk rising edge at the pins
[[timing.port]]
name = ["tx_data*", "tx_valid*", "tx_last*", "tx_credit*"]
modes = ["func"]
output_ns = [-0.45, 0.45]
against = "pin"

# AXI4 manager
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram_256x128 = 1.2 }

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Line rate: each lane 2 bytes per cycle in each direction
[[goal]]
figure = "bench_lane_bytes_per_kcycle"
min = 2000

# Outline at the starting utilization of 54%: eight lanes of 196 x 70 um,
# the top's own cells (8,591 um2 at the first placement of the frozen RTL)
# and memories (7,725 um2) at 54%, and seven 8 um channels along the lanes
[[goal]]
figure = "die_area_um2"
max = 151000
