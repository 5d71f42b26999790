# cpe_top constraints for both modes; the mode file sets $mode
source /opt/signoff/sdc.tcl

set period 1250
set register_period 20000
set scan_period 10000
set lanes 8

set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
    m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awlock*
    m_axi_awcache* m_axi_awprot* m_axi_awqos* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid
    m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arlock*
    m_axi_arcache* m_axi_arprot* m_axi_arqos* m_axi_arvalid m_axi_rready}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

# Clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
if {$mode eq "func"} {
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name reg_clk -period $register_period [get_ports reg_clk]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        create_clock -name rx_fwd_clk_$lane -period $period [get_ports "rx_fwd_clk\[$lane\]"]
        # core_clk inverted, from each lane's transmit output stage. Views of
        # the block leave it out, so that it runs through their arcs.
        if {![info exists ::block_views]} {
            create_generated_clock -name tx_fwd_clk_$lane -source [get_ports core_clk] -invert -divide_by 1 \
                [get_ports "tx_fwd_clk\[$lane\]"]
        }
    }
} else {
    # shift: scan_clk reaches every root through the clock muxes, and each
    # lane's transmit output stage forwards it
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![info exists ::block_views]} {
            create_generated_clock -name tx_fwd_clk_$lane -source [get_ports scan_clk] -invert -divide_by 1 \
                [get_ports "tx_fwd_clk\[$lane\]"]
        }
    }

    # The lanes' views know their functional clocks only, so those clocks are
    # kept in shift too, although the clock muxes pass none of them.
    create_clock -name core_clk -period $period [get_ports core_clk]
    set functional_clocks [get_clocks core_clk]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        create_clock -name rx_fwd_clk_$lane -period $period [get_ports "rx_fwd_clk\[$lane\]"]
        lappend functional_clocks [get_clocks rx_fwd_clk_$lane]
    }
}
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
    # clock muxes select the functional clocks, scan muxes the functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # clock muxes select scan_clk and every chain shifts
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads. Views of the block are written without the drivers.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

if {$mode eq "func"} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set rx_names [list "rx_valid\[$lane\]" "rx_last\[$lane\]" "rx_credit\[$lane\]"]
        set tx_names [list "tx_valid\[$lane\]" "tx_last\[$lane\]" "tx_credit\[$lane\]"]
        for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
            lappend rx_names "rx_data\[$bit\]"
            lappend tx_names "tx_data\[$bit\]"
        }

        # Link receive: data valid 440 ps either side of each rx_fwd_clk rising edge at the pins
        set_input_delay -clock rx_fwd_clk_$lane -max 810 [get_ports $rx_names]
        set_input_delay -clock rx_fwd_clk_$lane -min 440 [get_ports $rx_names]

        # Link transmit: data valid 450 ps either side of each tx_fwd_clk rising edge at the pins
        if {![info exists ::block_views]} {
            set_output_delay -clock tx_fwd_clk_$lane -max 450 [get_ports $tx_names]
            set_output_delay -clock tx_fwd_clk_$lane -min -450 [get_ports $tx_names]
        }
    }

    # AXI4 manager, against core_clk at the registers' mean arrival
    set core_reference [at_mean_arrival core_clk]
    set_input_delay {*}$core_reference -max 625 $axi_inputs
    set_input_delay {*}$core_reference -min 0 $axi_inputs
    set_output_delay {*}$core_reference -max 625 $axi_outputs
    set_output_delay {*}$core_reference -min 0 $axi_outputs

    # Register port: inputs sampled on the rising edge of reg_clk, read data
    # and acknowledge launched on its falling edge
    set register_reference [at_mean_arrival reg_clk]
    set_input_delay {*}$register_reference -max 8000 $register_inputs
    set_input_delay {*}$register_reference -min 0 $register_inputs
    set_output_delay {*}$register_reference -max 8000 $register_outputs
    set_output_delay {*}$register_reference -min 0 $register_outputs
} else {
    # shift: the tester drives and samples every port on scan_clk
    set scan_reference [at_mean_arrival scan_clk]
    set functional_inputs [get_ports {rx_data[*] rx_valid[*] rx_last[*] rx_credit[*]}]
    set functional_outputs [get_ports {tx_data[*] tx_valid[*] tx_last[*] tx_credit[*]}]
    foreach ports [list $functional_inputs $axi_inputs $register_inputs] {
        set_input_delay {*}$scan_reference -max 3000 $ports
        set_input_delay {*}$scan_reference -min 0 $ports
    }
    foreach ports [list $functional_outputs $axi_outputs $register_outputs] {
        set_output_delay {*}$scan_reference -max 3000 $ports
        set_output_delay {*}$scan_reference -min 0 $ports
    }
}

# Scan ports, both modes
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 3000 [concat $scan_inputs [get_ports test_mode]]
set_input_delay {*}$scan_reference -min 0 [concat $scan_inputs [get_ports test_mode]]
set_output_delay {*}$scan_reference -max 3000 $scan_outputs
set_output_delay {*}$scan_reference -min 0 $scan_outputs
if {$mode eq "func"} {
    # The chains are read and written only in shift. In func, scan_in reaches
    # nothing but scan inputs, which scan_en deselects, in the top's chain
    # heads and in the lanes, so its path crosses from scan_clk and is bounded
    # at one scan_clk period rather than timed as a core_clk path. The hold
    # check from scan_in stays. Nothing samples scan_out in func.
    set_max_delay $scan_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -to $scan_outputs
}

# Resets. core_rst_n and reg_rst_n are asserted asynchronously and released
# through reset synchronizers in every domain, so each gets a one-period
# bound and no hold check. In shift every synchronizer runs on scan_clk
# behind the clock muxes, so the period is scan_clk's, as for the other
# paths between scan_clk and the lanes' pins below. The input's reference
# is scan_clk's mean arrival at the registers, which lies 0.97 ns after the
# port (runs/top_signoff_1.rst), so a bound of one core_clk period left
# the reset 0.28 ns to reach the lanes in shift.
set_input_delay {*}[at_mean_arrival [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival [expr {$mode eq "func" ? "reg_clk" : "scan_clk"}]] 0 [get_ports reg_rst_n]
set_max_delay [expr {$mode eq "func" ? $period : $scan_period}] -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

if {$mode eq "func"} {
    # Register port handshake. The request and acknowledge levels cross in
    # two-flop synchronizers, and the held address, data and read data are
    # sampled only after the level that qualifies them has crossed, at least
    # two cycles of the receiving clock later. Every path between reg_clk and
    # core_clk is one of these, bound to one core_clk period.
    set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

if {$mode eq "shift"} {
    # In shift every register of the lanes runs on scan_clk behind their
    # clock muxes, so a path between the top's registers and a lane's pins
    # has one scan_clk period, and no hold check, since neither end shifts
    # through it.
    set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk] -to $functional_clocks
    set_max_delay $scan_period -ignore_clock_latency -from $functional_clocks -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to $functional_clocks
    set_false_path -hold -from $functional_clocks -to [get_clocks scan_clk]
}
