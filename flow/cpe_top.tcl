# cpe_top: eight hardened lanes and the shared services

# synthesis
set clock_period_ps 1250
set macros {fakeram_256x64 fakeram_256x128}
set hard_blocks {cpe_lane}
# built with their defaults, which the netlist does not repeat
set hard_block_parameters {CANDIDATES}
set clock_gate_min_bits 0

# floorplan (um)
set core_margin 1.08
set macro_halo 1.0
# lanes on the west edge, lane 0 north, 6 um channels between them, which
# carry no pins since every lane pin faces the band
set block_channel 6
set block_stack {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}
# memories along the east edge, north to south, pins facing west
set macro_column {
    u_write_staging.u_bank_0.*
    u_write_staging.u_bank_1.*
    u_allocator.u_cache_0.*
    u_allocator.u_cache_1.*
    u_tracker.u_descriptors.*
    u_read_return.u_bank_0.*
    u_read_return.u_bank_1.*
}
set pin_layers {west M4 east M6 south M5}

# The die follows the lane's abstract and the top's own cell area. It is
# eight lanes and seven channels high, plus a row of slack for each lane,
# which is placed on the row grid. Its width holds a lane, the logic band
# and the memory column. The band is sized for the cells after scan and
# repair, which add about a fifth to synthesis, at 40% density. Its width is
# set by the buses that run along it rather than by its cells: at 57% (24 um)
# the global route overflowed on M3, M5 and M7 (runs/top_route_1.rst), and
# with the AXI pin spans 53% still left 74 overflows at the middle lanes'
# pins, where 45% (30 um) left none (runs/top_place_6.rst).
set band_density 0.45
set band_growth 1.2
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file normalize [file dirname [info script]]/../build/flow]}]
set lane_lef $build_dir/cpe_lane/cpe_lane.lef
set synth_report $build_dir/cpe_top/reports/synth_stat.rpt

proc lef_size {path macro} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO $macro\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> width height]} {
        error "no size of $macro in $path"
    }
    return [list $width $height]
}

if {[file exists $lane_lef] && [file exists $synth_report]} {
    lassign [lef_size $lane_lef cpe_lane] lane_width lane_height
    set lanes [llength $block_stack]
    set core_height [expr {$lanes * ($lane_height + 0.27) + ($lanes - 1) * $block_channel}]
    set column_height [expr {2 * $macro_halo * ([llength $macro_column] - 1)}]
    foreach {memory count} {fakeram_256x64 3 fakeram_256x128 4} {
        set column_height [expr {$column_height + $count * [lindex [lef_size [macro_lef $memory] $memory] 1]}]
    }
    set core_height [expr {max($core_height, $column_height)}]

    set handle [open $synth_report]
    set text [read $handle]
    close $handle
    if {![regexp {Chip area for module '\\cpe_top': ([0-9.]+)} $text -> synth_area]} {
        error "no cell area in $synth_report"
    }
    set band_width [expr {$band_growth * $synth_area / ($band_density * $core_height)}]
    set memory_width [lindex [lef_size [macro_lef fakeram_256x128] fakeram_256x128] 0]
    set core_width [expr {$lane_width + $band_width + $memory_width + 2 * $macro_halo}]
    set die_size [list [expr {ceil($core_width + 2 * $core_margin)}] [expr {ceil($core_height + 2 * $core_margin)}]]
}

# power grid: M1 and M2 rails, M5 straps over the logic, M6 and M7 straps
# over the whole die, supply pins on M7
set supply_pin_layers {M7}
# layer width spacing pitch offset
set supply_straps {
    {M5 0.12 0.072 2.976 1.5}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.128 10.8 2.0}
}
# lower upper cut-pitch; V6 between M6 and M7 needs the wider cut pitch
set supply_connects {
    {M2 M5 {}}
    {M5 M6 {}}
    {M6 M7 0.078}
}
set macro_supply_connects {
    {fakeram_256x64 fakeram_256x128} M4 M5
    {cpe_lane} M5 M6
}

# placement
# scan_clk reaches only the clock muxes, which stop it in the functional
# mode, and the lanes' scan_clk pins; it gets a port buffer, and a tree in
# the clock tree stage
set muxed_clock_ports {scan_clk}
# scan chains are stitched in a later stage
set chains_stitched 0
set min_layer M2
set max_layer M7
set min_clock_layer M4
set place_density 0.60
set place_padding 1
set place_repair_timing 1

# scan stitching: four chains on scan_in[35:32] and scan_out[35:32], below
# which each lane's chains come in and out
set scan_chains 4
set scan_first_port 32
# The band is tall and narrow, so each chain's quarter is walked in strips
# about 2.5 um high.
set scan_strips 48
set scan_port_buffer BUFx4_ASAP7_75t_L
set lockup_cell DLLx1_ASAP7_75t_L
set clock_root_master AO22*
set synchronizer_first_stages {*_sync.stage_1*}

# clock trees
# LVT buffers and gates, the lane's family, so that both levels move alike
# between SS and FF
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_pins {clk}
# the clock muxes and their functional input
set clock_mux_instances *_clock_mux.u_mux
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_root_input A1
set clock_scan_input B1
set hold_margin_ps 5
# the transmit output stages are inside the lanes
set transmit_stage {}
# a tree below each gate, as in the lane; the lanes' pins and the top's
# registers then hang on one trunk from the mux
set clock_gate_heads 1
set gate_delay_step_ps 24
set block_clock_pin core_clk
# The trunk's branches run up to 190 um on M5, where BUFx16f took 26 ps less
# than BUFx12 to the lane pins at SS.
set block_clock_buffer BUFx16f_ASAP7_75t_L
set block_delay_buffer BUFx4_ASAP7_75t_L
# The root gates' enable flops stay beside them, on the root's own buffer.
# gate_reset_n_q, which feeds both, takes the synchronized reset, whose
# clear arc puts it on a path from core_rst_n; at the root it was clocked
# 374.4 ps ahead of the mean at SS, against sign-off's limit for registers
# on port paths (runs/top_signoff_3.rst). It hangs on the tree as other
# registers do, and its one-gate paths into the enable flops, clocked
# about 374 ps earlier, have the period less that much.
set root_gate_enables {staging_gate_enable_q* return_gate_enable_q*}

# global routing: the platform's capacity margin on every layer
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# forwarded clocks and their data ports
set forwarded_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
    set ports [list "tx_valid\[$lane\]" "tx_last\[$lane\]" "tx_credit\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} { lappend ports "tx_data\[$bit\]" }
    dict set forwarded_clocks tx_fwd_clk_$lane $ports
}

# floorplan check
set utilization_range {70 95}
set macro_counts {fakeram_256x64 3 fakeram_256x128 4 cpe_lane 8}
