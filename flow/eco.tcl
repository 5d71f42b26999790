# Timing repair on the routed database, with the extracted wires: threshold
# swaps in place, then, if a miss is left, sizing and hold buffers and a reroute
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
apply_dont_use

extract_wires $out/5_3_eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# each cell's master and place before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set transmit_items [transmit_stage_items]
foreach item $transmit_items { $item setDoNotTouch 1 }
exclude_transmit_ports

# First, threshold swaps alone: the three flavours of a cell differ only in
# their implant layers, so every wire stays where it is and no reroute is
# needed. The router's incremental mode comes first, since without it a
# swap on the routed database crashed the router's change callback (signal
# 11 in grt::GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp -sequence "vt_swap"
set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
open_shift_paths
set hold_left [expr {[sta::worst_slack_cmd min] < 0}]
close_shift_paths
set slews_left [sta::max_slew_violation_count]
set caps_left [sta::max_capacitance_violation_count]
puts "eco: after threshold swaps, setup [expr {$setup_left ? "missed" : "met"}], hold [expr {$hold_left ? "missed" : "met"}], $slews_left slew and $caps_left capacitance misses"

# Short paths next, by swaps too, where their setup slack allows
set hold_swap_setup_margin_ps 10
if {$hold_left} {
    source $flow_dir/hold_swap.tcl
    open_shift_paths
    set hold_left [expr {[hold_swaps $hold_margin_ps $hold_swap_setup_margin_ps] > 0}]
    close_shift_paths
}

# A level whose full reroute takes longer than its ECO can afford keeps its
# wires: its misses are reported and left.
if {![info exists eco_reroute]} { set eco_reroute 1 }
if {!$eco_reroute} {
    puts "eco: no reroute on this level, setup [expr {$setup_left ? "missed" : "met"}], hold [expr {$hold_left ? "missed" : "met"}], $slews_left slew and $caps_left capacitance misses left"
    set setup_left 0
    set hold_left 0
    set slews_left 0
    set caps_left 0
}

# Then, where a miss is left, slew and capacitance repair, sizing and hold
# buffers. Detailed routes longer than the global route's estimate broke
# the slew limit on 187 pins in the lane's first sign-off run. Buffer removal
# crashed on the routed database (signal 11 in rsz::Resizer::stitchTrees)
# and buffering found no global route to build its tree from (RSZ-0074),
# runs/lane_route_4.rst, so setup gets sizing only.
if {$setup_left || $hold_left || $slews_left || $caps_left} {
    # On the routed lane repair_design stopped at once, finding no global
    # route to buffer along (RSZ-0074), so its misses are reported and left.
    if {$slews_left || $caps_left} {
        release_test_ports
        if {[catch {repair_design} message]} {
            if {![string match *RSZ-0074* $message]} { error $message }
            puts "eco: repair_design stopped, slew and capacitance misses left: $message"
        }
        hold_test_ports
        set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
    }
    if {$setup_left} { repair_timing -setup -setup_margin 0 -skip_last_gasp -sequence "vt_swap,sizeup" }
    allow_hold_cells
    if {$hold_left} {
        open_shift_paths
        repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
        close_shift_paths
    }
    detailed_placement
}
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

# cells that moved, changed size or are new; a threshold swap keeps its size
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} { incr moved; continue }
    lassign [dict get $before $name] old_master old_location
    if {$old_location ne [$inst getLocation]} { incr moved; continue }
    set old [[ord::get_db] findMaster $old_master]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} { incr moved }
}
puts "eco: $moved cells moved, resized or added"

if {$moved > 0} {
    # The detailed router takes every net from its guides again, and wires
    # left on the others collided with the new ones (558,022 violations in
    # its first pass when only the changed nets were cleared,
    # runs/lane_route_4.rst). Every wire goes, the guides stay, and the
    # whole level is routed again.
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: every net rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt
    detailed_route -output_drc $out/reports/eco_drc.rpt -or_seed 1 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations routing violations"
    if {$violations > 0} {
        write_db $out/5_3_eco.failed.odb
        fail "the rerouted design has $violations violations"
    }
}
write_db $out/5_3_eco.odb
