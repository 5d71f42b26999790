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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to the other"

[[allow]]
what = "unread_input"
names = ["dz_len[3]", "dz_len[4]", "dz_len[5]", "dz_len[6]", "dz_len[7]", "dz_len[8]", "dz_len[9]", "dz_len[10]"]
reason = "dz_last marks a segment's last word, so the lane reads only the length's low three bits, the bytes in that word"

[[allow]]
what = "unread_input"
names = ["gr_ok"]
reason = "the lane waits for the answer to each allocation request but not on its outcome: a refused segment fails the EVICT at the top, which completes it with its status"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.credit_count[3]", "u_link_rx.credit_count_gray", "u_link_rx.link_up_rx", "u_link_rx.u_buffer.u_write_pointer_sync.data_in"]
reason = "receive-side Gray credit count and write pointer, and the link-up flag, into core_clk; synthesis merges the binary count's top bit with the Gray count's, which is the same bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["rst_n", "rx_rst_early_n", "u_core_reset_sync.stage_1", "u_rx_reset_sync_0.stage_1"]
reason = "core_rst_n is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_buffer.storage"]
to = ["flit_data", "flit_last"]
reason = "receive FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last register of each scan chain drives scan_out, which is read on scan_clk in shift mode only"

# The capture flops take rx_fwd_clk from a buffer of their own at the clock
# mux, ahead of the receive FIFO's gated tree, so that the receive pins'
# window is met against the pin and not the FIFO's mean arrival.
[[timing.offset]]
name = ["u_link_rx.capture_*"]
reason = "the 19 receive capture flops are clocked about 40 ps after the rx_fwd_clk pin, apart from the FIFO's tree, for the receive pins' window at the pin"

# The transmit launch flops and the forwarded clock's two flops take core_clk
# from a buffer of their own at the clock mux, so that tx_fwd_clk's rising
# edge, which comes from core_clk's falling edge, is not skewed against the
# data pins by the tree's rise and fall difference.
[[timing.offset]]
name = ["u_link_tx.u_output_stage.u_clock_*", "u_link_tx.u_output_stage.*.u_launch"]
reason = "the 21 transmit output flops are clocked from a buffer at the core_clk mux, ahead of the tree, so that the 20 transmit pins and tx_fwd_clk keep the window at the pins"
