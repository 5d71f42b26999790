# quartzsite-cpe lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "rx_fwd_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "tx_fwd_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.2 }

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at the starting utilization of 54%: the first synthesis's 4,562 um2
# of cells and the ten memories' 2,434 um2 need 12,956 um2 of core, and the
# row of five memory pairs sets the width
[[goal]]
figure = "die_area_um2"
max = 13720
