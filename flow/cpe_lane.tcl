# cpe_lane: hardened lane partition

# synthesis
set clock_period_ps 1250
set macros {fakeregfile_64x64 fakeregfile_128x64}
set hard_blocks {}
set hard_block_parameters {}
set clock_gate_min_bits 0

# floorplan (um)
set die_size {196 70}
set core_margin 1.08
set macro_halo 1.0
# west and east ends of the core left free of memories: transmit launch
# flops, top ports
set row_reserve {6 6}
# Each pair's gap holds the logic that reads both members. The lane is tall
# rather than wide, so that the band above the memories carries the buses
# between the history pairs (runs/lane_route_2.rst).
set pair_gap 16
# Every compare reads all four history memories, so the history gaps also
# carry the buses that climb to the band on their way to the other pair.
# At 16 um their vertical tracks were full near the memories' top edge, and
# nets between the pairs were left across the memories, so they get 20 um
# (runs/lane_route_4.rst).
# facing pairs, west to east: west member, east member, gap if not pair_gap
set macro_pairs {
    {u_decompressor.u_window.u_window_even.* u_decompressor.u_window.u_window_odd.*}
    {u_compressor.u_heads.u_table0.* u_compressor.u_heads.u_table1.*}
    {u_compressor.u_heads.g_links.u_even_links.* u_compressor.u_heads.g_links.u_odd_links.*}
    {u_compressor.u_history.g_macro[0].* u_compressor.u_history.g_macro[1].* 20}
    {u_compressor.u_history.g_macro[2].* u_compressor.u_history.g_macro[3].* 20}
}
set pin_layers {west M4 east M4}

# power grid: M1 and M2 rails, M5 straps, which are also the supply pins
set supply_pin_layers {M5}
# layer width spacing pitch offset
set supply_straps {
    {M5 0.12 0.072 2.976 1.5}
}
# lower upper cut-pitch
set supply_connects {
    {M2 M5 {}}
}
# memory masters, then the layers that join their pins to the grid
set macro_supply_connects {
    {fakeregfile_64x64 fakeregfile_128x64} M4 M5
}

# placement
# scan chains are stitched in a later stage
set chains_stitched 0
set min_layer M2
set max_layer M5
set min_clock_layer M4
set place_density 0.62
set place_padding 1
set place_repair_timing 1

# scan_clk reaches only the clock muxes, which stop it in the functional mode
set muxed_clock_ports {scan_clk}

# scan stitching: four chains on scan_in[3:0] and scan_out[3:0]
set scan_chains 4
# the forwarded clock's toggling pair stays off the chains
set scan_exempt {u_link_tx.u_output_stage.u_clock_rise u_link_tx.u_output_stage.u_clock_fall}
set scan_strips 6
set scan_port_buffer BUFx4_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set clock_root_master AO22*
set synchronizer_first_stages {*_sync.stage_1*}

# clock trees, in LVT buffers: SLVT ones clocked the registers later (434 to
# 488 ps after the pin at SS, against 348 to 406 ps)
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_pins {wclk rclk}
# a tree below each gate, fed from the mux, early ones padded behind their
# gates by one root buffer's delay at a time
set clock_gate_heads 1
set gate_delay_step_ps 24
# the clock muxes and their functional input
set clock_mux_instances *_clock_mux.u_mux
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_root_input A1
# the receive pins' capture flops, clocked ahead of the tree
set capture_flops u_link_rx.capture_*
set capture_clock_buffer BUFx12_ASAP7_75t_L
# the transmit output flops, clocked ahead of the tree too
set launch_flops {u_link_tx.u_output_stage.u_clock_* u_link_tx.u_output_stage.*.u_launch}
set forwarded_clock_flops u_link_tx.u_output_stage.u_clock_*
set hold_margin_ps 5
# setup margin of the repair on the global route, for what detailed routing
# adds to its estimate (about 30 ps on the history reads, runs/lane_route_4.rst)
set route_setup_margin_ps 30

# global routing: the platform's capacity margin on M2, less on M3 (half
# used, and crowded only where the history buses rise out of their gaps)
# and on M4 and M5, which are a third used
set route_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.10}
# The overflow that twenty rounds leave, about a hundred nets crossing the
# inner history memory, is left to the detailed router, which takes them over
# the band above it; the layers are a third used.
set route_overflow_limit 150

# floorplan check
set utilization_range {45 70}
set macro_counts {fakeregfile_64x64 8 fakeregfile_128x64 2}

# forwarded clocks and their data ports
set forwarded_clocks {tx_fwd_clk {tx_data* tx_valid tx_last tx_credit}}
# the transmit output stage, whose flops and gates drive those ports
set transmit_stage u_link_tx.u_output_stage.*
