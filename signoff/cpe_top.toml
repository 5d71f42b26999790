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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to the other"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_arcache[0]", "m_axi_arcache[1]", "m_axi_arcache[2]", "m_axi_arcache[3]", "m_axi_arid[5]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arlock", "m_axi_arprot[0]", "m_axi_arprot[1]", "m_axi_arprot[2]", "m_axi_arqos[0]", "m_axi_arqos[1]", "m_axi_arqos[2]", "m_axi_arqos[3]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_awcache[0]", "m_axi_awcache[1]", "m_axi_awcache[2]", "m_axi_awcache[3]", "m_axi_awid[5]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awlock", "m_axi_awprot[0]", "m_axi_awprot[1]", "m_axi_awprot[2]", "m_axi_awqos[0]", "m_axi_awqos[1]", "m_axi_awqos[2]", "m_axi_awqos[3]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_wstrb"]
reason = "every AXI transfer is an aligned 32-byte INCR burst of one or two full beats with the same cache, protection and QoS attributes, and the top ID bit is never used, so these fields are fixed"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits are not decoded"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge", "u_reg_port.request"]
reason = "four-phase request and acknowledge of the register port between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_wdata", "access_write"]
reason = "register access held in the reg_clk domain while the request is up, and taken in core_clk only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_read_data.stored_n"]
to = ["u_reg_port.hold_rdata"]
reason = "read data held in the core_clk domain while the acknowledge is up, and taken in reg_clk only once the synchronized acknowledge arrives; a core reset leaves an acknowledged access acknowledged and does not make it again"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["rst_n", "u_core_reset_sync.stage_1"]
reason = "core_rst_n is asserted asynchronously and released through the top's synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["register_rst_n", "u_reg_reset_sync.stage_1"]
reason = "reg_rst_n is asserted asynchronously and released through the register port's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane_*.core_rst_n"]
reason = "each lane synchronizes core_rst_n into its own domains, a crossing that the lane's own run checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
modes = ["func"]
reason = "scan_in feeds the lanes' chains, which shift on scan_clk in shift mode only"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last register of each scan chain drives scan_out, which is read on scan_clk in shift mode only"
