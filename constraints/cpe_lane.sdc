# cpe_lane constraints for both modes; the mode file sets $mode
source /opt/signoff/sdc.tcl

set period 1250
set scan_period 10000

set link_inputs [get_ports {rx_data[*] rx_valid rx_last rx_credit}]
set link_outputs [get_ports {tx_data[*] tx_valid tx_last tx_credit}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set top_inputs [get_ports {rsp_* gr_* cz_credit dz_valid dz_data[*] dz_first dz_last dz_raw dz_len[*] dz_error lane_enable}]
set top_outputs [get_ports {cmd_* al_* cz_valid cz_data[*] cz_last cz_restart dz_credit link_up link_fault}]

# Clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
if {$mode eq "func"} {
    create_clock -name core_clk -period $period [get_ports core_clk]
    create_clock -name rx_fwd_clk -period $period [get_ports rx_fwd_clk]
    # core_clk inverted, leaving through the transmit output stage. Views of
    # the block leave it out, so that the top's own forwarded clock runs
    # through the block's clock-to-output arc.
    if {![info exists ::block_views]} {
        create_generated_clock -name tx_fwd_clk -source [get_ports core_clk] -invert -divide_by 1 \
            [get_ports tx_fwd_clk]
    }
} else {
    # shift: scan_clk reaches every root through the clock muxes, and the
    # transmit output stage forwards it; views leave it out as in func
    if {![info exists ::block_views]} {
        create_generated_clock -name tx_fwd_clk -source [get_ports scan_clk] -invert -divide_by 1 [get_ports tx_fwd_clk]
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
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drivers and loads. Views of the block are written without the drivers,
# which the top's own cells replace.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

if {$mode eq "func"} {
    # Link receive: data valid 440 ps either side of each rx_fwd_clk rising edge at the pins
    set_input_delay -clock rx_fwd_clk -max 810 $link_inputs
    set_input_delay -clock rx_fwd_clk -min 440 $link_inputs

    # Link transmit: data valid 450 ps either side of each tx_fwd_clk rising edge at the pins
    if {![info exists ::block_views]} {
        set_output_delay -clock tx_fwd_clk -max 450 $link_outputs
        set_output_delay -clock tx_fwd_clk -min -450 $link_outputs
    }

    # Ports to and from the top: registered on both sides, half a period each
    set core_reference [at_mean_arrival core_clk]
    set_input_delay {*}$core_reference -max 625 $top_inputs
    set_input_delay {*}$core_reference -min 0 $top_inputs
    set_output_delay {*}$core_reference -max 625 $top_outputs
    set_output_delay {*}$core_reference -min 0 $top_outputs
} else {
    # shift: the tester drives and samples every port on scan_clk
    set scan_reference [at_mean_arrival scan_clk]
    foreach ports [list $link_inputs $top_inputs] {
        set_input_delay {*}$scan_reference -max 3000 $ports
        set_input_delay {*}$scan_reference -min 0 $ports
    }
    foreach ports [list $link_outputs $top_outputs] {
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
    # nothing but scan inputs, which scan_en deselects, so its path into the
    # core_clk chain heads crosses from scan_clk and is bounded at one scan_clk
    # period rather than timed as a core_clk path. The hold check from scan_in
    # stays, so that its wire is held against core_clk as every other scan input
    # is. Nothing samples scan_out in func.
    set_max_delay $scan_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -to $scan_outputs
}

# Reset. core_rst_n is asserted asynchronously and released through the
# lane's reset synchronizers, so it gets a one-period bound and no hold check.
set_input_delay {*}[at_mean_arrival [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]] 0 [get_ports core_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

if {$mode eq "func"} {
    # Receive buffer and link state into core_clk. The Gray pointers and the
    # link-up flag enter two-flop synchronizers, and each buffer word is read
    # only after the pointer that covers it has crossed. Each path is bound to
    # one period, which also keeps the pointer bits within one core_clk edge.
    set synchronizers [get_cells {
        u_link_rx.u_buffer.u_write_pointer_sync.stage_1*
        u_link_rx.u_link_up_sync.stage_1*
        u_link_rx.u_credit_sync.stage_1*
    }]
    set_max_delay $period -ignore_clock_latency -from [get_clocks rx_fwd_clk] -to $synchronizers
    set_false_path -hold -from [get_clocks rx_fwd_clk] -to $synchronizers
    set buffer_words [get_cells u_link_rx.u_buffer.storage*]
    set_max_delay $period -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
    set_false_path -hold -from $buffer_words -to [get_clocks core_clk]
}
