# ECO settings of the lane, read by the ECO stage alone

# A few congested g-cells beside the history memories' top edge, where the
# split buffers stand, are left to the detailed router.
set eco_overflow_limit 20

# Hold is repaired to 1 ps. At 10 ps (the ECO's own extraction had read two shift paths 5 ps better than sign-off, which
# found them 1.1 ps short at FF, runs/lane_signoff_5.rst) the hold pass of
# the RTL of 700ef17 found 550 to 605 endpoints under its margin, 2 to 5 of
# them under 0, and added 518 to 552 buffers; the nets of the 7,363 to 7,797
# cells around them were rerouted, and the route stalled in the band above
# the history memories (runs/lane_route_7.rst). At 5 ps the same pass found
# 106 endpoints and added 103 buffers, with the nets of 2,112 cells rerouted.
# Flat timing reads hold inside a block a few ps worse than the block alone.
# The size of the reroute decides whether the route closes. The route
# stage's own last step took up 90 nets around 2 markers and met 0 in 20
# rounds, while the ECO's 140 changed cells put the nets of 2,112 cells
# back to the router and four attempts left 5 to 34 markers at the history
# memories' pin edges (runs/lane_route_8.rst). So the ECO mends what misses
# by more than a small margin only: hold to 1 ps and slew to 5% under the
# limit.
set hold_margin_ps 1
set eco_slew_margin 0.05

# With the CTS stage's func-state hold buffers the ECO's route stood at 168
# markers from its 8th round to its 11th, all in the band above the history
# memories (x 135 to 165 um, y 25 to 35 um), where eight of the slew split
# buffers stand on the memories' top edge. The route is therefore cut at 12
# rounds, and its last step takes up to 200 markers.
set eco_route_rounds 12
set eco_fix_markers 200

# A buffer ahead of some load pins of one net, made in the database, so
# that a net with one load gets one too (insert_buffer ignores -net there).
proc eco_buffer_ahead {master_name pins location name} {
    set block [ord::get_db_block]
    set iterms {}
    foreach pin $pins {
        lassign [split $pin /] inst_name term
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco edit $name: no cell $inst_name" }
        lappend iterms [$inst findITerm $term]
    }
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    lassign $location x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    puts "eco: $name ahead of [join $pins {, }]"
}

# The misses that runs/lane_signoff_7.rst left, which the stage's own timing
# does not see:
# - hold -0.3 ps at FF at u_compressor.compare_bytes[10]/SI, a scan chain
#   link from compare_bytes[23], which the ECO's extraction read as met
#   within its 1 ps margin: a hold cell ahead of the pin, beside the flop.
# - clock slew 102.9 ps at TT (at most 60) at the three pins of
#   clknet_3_0_0_clknet_free_u_core_clock_mux_u_mux at the lane's west edge
#   (flit_valid's clock pin and the launch and forwarded clock buffers, at x
#   1.2 to 1.6 um), whose driver stands at (48.3, 52.9) um, about 80 um of
#   wire away: a clock buffer halfway drives the three, so that the wire
#   before it and the wire after it are each about half as long. The launch
#   and forwarded clock buffers both hang on it, so the transmit window keeps
#   its shape.
proc eco_edits {} {
    eco_buffer_ahead HB1xp67_ASAP7_75t_L [list {u_compressor.compare_bytes\[10\]$_DFF_P_/SI}] \
        [eco_cell_place {u_compressor.compare_bytes\[10\]$_DFF_P_}] eco_hold_compare_bytes_10
    eco_buffer_ahead BUFx8_ASAP7_75t_L \
        {u_link_tx.flit_valid$_SDFF_PN0_/CLK launch_clock_buffer/A forwarded_clock_buffer/A} \
        {24.8 39.4} eco_clock_repeater_west
}

# a cell's lower-left corner in um
proc eco_cell_place {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco edit: no cell $name" }
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
