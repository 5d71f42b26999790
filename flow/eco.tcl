# Timing repair on the routed database, with the extracted wires: threshold
# swaps in place, then, if a miss is left, slew, capacitance and setup repair,
# hold buffers and a reroute, and threshold swaps again on the new wires
source [file join [file dirname [info script]] common.tcl]
# the level's ECO settings, kept out of the file that every stage reads
if {[file exists $flow_dir/$level.eco.tcl]} { source $flow_dir/$level.eco.tcl }
open_stage $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
apply_dont_use

# The routed wires are extracted in a session of their own, since
# extraction drops the router's patches from the wires of its session.
if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_extract.tcl >@ stdout 2>@ stderr} message]} {
    fail "extraction of the routed wires: $message"
}
foreach corner {ss ff} { read_spef -corner $corner $out/5_3_eco_before.spef }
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

# The reroute moved the history reads by 6.5 ps at SS in the lane's first
# sign-off run, so setup is repaired to a margin.
set setup_margin_ps 20

# First, threshold swaps alone: the three flavours of a cell differ only in
# their implant layers, so every wire stays where it is and no reroute is
# needed. The router's incremental mode comes first, since without it a
# swap on the routed database crashed the router's change callback (signal
# 11 in grt::GlobalRouter::addDirtyNet).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -sequence "vt_swap"
source $flow_dir/hold_swap.tcl

# A level that keeps its wires (eco_reroute 0) takes threshold swaps for
# hold as well, where setup allows, and what is left is reported.
if {![info exists eco_reroute]} { set eco_reroute 1 }
if {!$eco_reroute} {
    open_shift_paths
    hold_swaps $hold_margin_ps 10
    report_worst_slack -min -digits 1
    close_shift_paths
    report_worst_slack -max -digits 1
    puts "eco: wires kept, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"

    # The swaps are applied to the routed database in a session of its own
    # (flow/eco_apply.tcl), as the lane's are. Written from this session, in
    # the router's incremental mode, the top's database lost every wire of 93
    # nets (a trial of this flow on the top; 442 open nets in
    # runs/top_signoff_3.rst); with the same swaps applied in a session of
    # their own, no net lost its wires. Which step took them up was not found.
    source $flow_dir/swaps.tcl
    puts "eco: [write_swaps $before $out/reports/eco_swaps.txt] threshold swaps written"
    file copy -force $out/5_2_route.odb $out/5_3_eco_routed.odb
    file delete $out/5_3_eco.odb
    if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_apply.tcl >@ stdout 2>@ stderr} message]} {
        fail "threshold swaps on the routed database: $message"
    }
    if {![file exists $out/5_3_eco.odb]} { fail "threshold swaps on the routed database: no 5_3_eco.odb" }
    file delete $out/5_3_eco_routed.odb
    exit 0
}

# Slew and capacitance, on the extracted wires
# repair_design times these nets on Steiner trees straight over the
# memories, which block M2 to M4 (the worst pin, 539 ps on its detailed
# route, read 71 ps), and stopped on the global routes (RSZ-0074). Drivers
# are sized and long nets split here instead, with margins for the reroute,
# which moved a pin's slew by up to 43 ps in the first sign-off run.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0.15}]
set capacitance_margin 0.10
set slew_limit [sta::max_slew_check_limit]
set slew_target [expr {$slew_limit * (1 - $slew_margin)}]
set split_buffer BUFx6f_ASAP7_75t_L
set repower_buffer BUFx8_ASAP7_75t_L

# each output pin's capacitance limit, from the slow corner's views
set capacitance_limits [dict create]
foreach lib [cell_libs ss] {
    set cell ""
    set pin ""
    foreach line [split [exec zcat -f $lib | grep -E {^\s*(cell|pin) \(|max_capacitance}] \n] {
        if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} continue
        if {[regexp {^\s*pin \((\S+)\)} $line -> pin]} continue
        if {[regexp {max_capacitance : ([0-9.]+)} $line -> limit]} { dict set capacitance_limits $cell/$pin $limit }
    }
}

# memory outlines
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set core [$block getCoreArea]

proc pin_place {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer whose place falls on a memory goes above or below it, where the
# wires that cross the memory run; the legaliser would put it beside it.
proc buffer_place {x y} {
    foreach box $::macro_boxes {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set places {}
        set above [expr {[$box yMax] + [ord::microns_to_dbu 1]}]
        set below [expr {[$box yMin] - [ord::microns_to_dbu 1]}]
        if {$above < [$::core yMax]} { lappend places [list [expr {$above - $y}] $above] }
        if {$below > [$::core yMin]} { lappend places [list [expr {$y - $below}] $below] }
        if {[llength $places]} { set y [lindex [lsort -integer -index 0 $places] 0 1] }
    }
    return [list $x $y]
}

# the next larger cell of the same function and flavour, or nothing
proc larger_cell {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^(.*?)x(p?\d+)(f?)_ASAP7_75t_(\w+)$} $name -> function drive fast flavour]} { return "" }
    set area [get_property $lib_cell area]
    # A pattern that keeps a family out of repair keeps only new uses of it
    # out: a scan flop, placed by the scan stage, is sized within its family.
    set barred {}
    foreach pattern $::dont_use {
        if {![string match $pattern $name]} { lappend barred $pattern }
    }
    set found {}
    foreach other [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
        set other_name [get_name $other]
        if {[get_property $other area] <= $area || ![sta::equiv_cells $lib_cell $other]} continue
        set allowed 1
        foreach pattern $barred {
            if {[string match $pattern $other_name]} { set allowed 0 }
        }
        if {$allowed} { lappend found [list $other_name [get_property $other area]] }
    }
    if {![llength $found]} { return "" }
    return [lindex [lsort -real -index 1 $found] 0 0]
}

proc fastest_flavour {lib_cell} {
    set name [get_name $lib_cell]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} { return "" }
    return $fast
}

# Each pass mends the nets over the targets, one step a net: a net whose
# wire makes most of the slew is split, its far loads driven by a buffer
# between them and the driver; another gets a larger driver, else a faster
# flavour, else a buffer beside the driver. A split or buffered net keeps
# its old wires in the timer until the reroute, so neither its driver nor
# the new buffer is taken again.
set slew_splits 0
set slew_resizes 0
set slew_repowers 0
set settled {}
for {set pass 1} {$pass <= 6} {incr pass} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        dict lappend nets [get_full_name $net] [list $pin $slew]
    }
    foreach driver [get_pins -hierarchical * -filter "direction==output"] {
        set key [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]
        if {![dict exists $capacitance_limits $key]} continue
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} continue
        set limit [expr {[dict get $capacitance_limits $key] * (1 - $capacitance_margin)}]
        foreach corner {ss ff} {
            set load [expr {[$net capacitance $corner max] * 1e15}]
            if {$load > $limit && ![dict exists $nets [get_full_name $net]]} { dict set nets [get_full_name $net] {} }
        }
    }
    set changes 0
    dict for {name loads} $nets {
        set net [get_nets $name]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set db_inst [sta::sta_to_db_inst $cell]
        if {$cell_name in $settled || [$db_inst isDoNotTouch]} continue
        set driver_slew [get_property $driver slew_max]
        set worst 0
        foreach load $loads { set worst [expr {max($worst, [lindex $load 1])}] }
        set wire_slew [expr {sqrt(max(0.0, $worst * $worst - $driver_slew * $driver_slew))}]
        set lib_cell [get_lib_cells -of_objects $cell]
        # A register keeps its size: a larger flop has its pins elsewhere, and
        # the reroute of its clock net left 7 clock pins over the slew limit
        # in the lane (runs/lane_signoff_5.rst, a leaf net behind two resized
        # flops).
        set larger [expr {[$db_inst isBlock] || [[$db_inst getMaster] isSequential] ? "" : [larger_cell $lib_cell]}]
        set fast [expr {[$db_inst isBlock] ? "" : [fastest_flavour $lib_cell]}]
        if {[llength $loads] && $wire_slew > 0.6 * $slew_target} {
            lassign [pin_place $driver] driver_x driver_y
            set far {}
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign [pin_place [lindex $load 0]] x y
                lappend far [get_full_name [lindex $load 0]]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
            set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
            lassign [buffer_place $x $y] x y
            incr slew_splits
            insert_buffer -buffer_cell $split_buffer -net $net -load_pins [get_pins $far] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name slew_split_$slew_splits -net_name slew_split_net
            puts "eco: net $name split, [llength $far] of its loads at up to [format %.0f $worst] ps driven from ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]])"
            lappend settled $cell_name slew_split_$slew_splits
        } elseif {$larger ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$larger] 0]
            incr slew_resizes
        } elseif {$fast ne "" && [get_lib_cells -quiet */$fast] ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$fast] 0]
            incr slew_resizes
        } else {
            lassign [pin_place $driver] x y
            incr slew_repowers
            insert_buffer -buffer_cell $repower_buffer -net $net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name slew_repower_$slew_repowers -net_name slew_repower_net
            puts "eco: net $name, whose driver $cell_name has no larger or faster size, gets a buffer beside it"
            lappend settled $cell_name slew_repower_$slew_repowers
        }
        incr changes
    }
    puts "eco: slew pass $pass, [dict size $nets] nets over [format %.0f $slew_target] ps or [expr {round((1 - $capacitance_margin) * 100)}]% of their capacitance limit, $changes mended"
    if {!$changes} break
}
puts "eco: $slew_splits nets split, $slew_resizes drivers resized, $slew_repowers buffered beside the driver"
set slews_left [sta::max_slew_violation_count]
set caps_left [sta::max_capacitance_violation_count]
puts "eco: $slews_left slew and $caps_left capacitance misses on the timed wires"

# Then sizing for setup and hold buffers, where a miss is left. Buffer
# removal crashed on the routed database (signal 11 in
# rsz::Resizer::stitchTrees) and buffering found no global route to build
# its tree from (RSZ-0074), runs/lane_route_4.rst, so setup gets sizing only.
set setup_left [expr {[sta::worst_slack_cmd max] < $setup_margin_ps}]
if {$setup_left} {
    # registers keep their size here too, as in the slew passes
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend registers $inst }
    }
    foreach inst $registers { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -sequence "vt_swap,sizeup"
    foreach inst $registers { $inst setDoNotTouch 0 }
}
allow_hold_cells
# Func-state hold first, with the shift paths closed: the scan chain heads
# fed from scan_in are timed only here, since scan_clk is exclusive of the
# functional clocks, and every later repair runs with the shift paths open
# (runs/lane_signoff_5.rst: -288.0 ps at SS on four chain heads, never seen
# by a repair).
# Hold repair legalises the whole level after it inserts its buffers. In
# the lane, with 2 hold buffers, the ECO changed 1,061 cells without a lock
# and 522 with it, for the same repairs, and the first reroute (the nets of
# 8,047 cells) stalled at 168 markers beside the history memories
# (runs/lane_signoff_6.rst). Every placed cell is therefore locked while
# hold is repaired, and only the new buffers are placed.
proc lock_placed_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}
proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
# The cell of a pin without an access point (DRT-1231) in a router's log,
# added to the stops file that the route's last step reads; empty where
# the log names no such pin
proc record_access_stop {text stops_file} {
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> cell]} { return "" }
    set handle [open $stops_file a]
    puts $handle $cell
    close $handle
    return $cell
}
# Here too threshold swaps come first, and buffers only where they do not
# reach. In runs/lane_route_7.rst the func-state pass found 605 endpoints
# under its 10 ps margin, two of them under 0 (worst -2.5 ps), and added
# 552 buffers; the nets of the 7,797 cells around them were rerouted, and
# the route stalled at 7 to 55 markers in the band above the history
# memories after three attempts of its last step.
if {[sta::worst_slack_cmd min] < 0} {
    hold_swaps $hold_margin_ps 10
    if {[sta::worst_slack_cmd min] < 0} {
        set locked [lock_placed_cells]
        repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
        unlock_cells $locked
    }
}
open_shift_paths
set hold_left [expr {[sta::worst_slack_cmd min] < 0}]
close_shift_paths
# Hold takes threshold swaps first, which keep every cell's place and pins,
# and buffers only where they do not reach. In the lane's trial of the
# incremental route, with 148 hold buffers and 51 split buffers, 1,330 of
# the first round's 1,707 routing violations lay in the band above the
# history memories (x 130 to 170 um, y 25 to 40 um), where 28 of the split
# buffers stand, 15 of them on the memories' top edge (runs/lane_signoff_4.rst).
if {$hold_left} {
    open_shift_paths
    hold_swaps $hold_margin_ps 10
    set locked [lock_placed_cells]
    repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
    unlock_cells $locked
    close_shift_paths
}

# Only new and resized cells are legalised: every other cell is locked, so
# that its pins stay under the wires that reach them.
proc legalise_new_cells {before} {
    # The new and resized cells keep the place stage's padding from their
    # neighbours, as every other cell has it. It did not cure the router's
    # stop on a pin without an access point in runs/lane_signoff_4.rst,
    # which the neighbours' reroute below mends.
    set locked {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        set legalise [expr {![[$inst getMaster] isBlock]}]
        if {$legalise && [dict exists $before $name]} {
            lassign [dict get $before $name] old_master old_location
            set old [[ord::get_db] findMaster $old_master]
            set master [$inst getMaster]
            set legalise [expr {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]}]
        }
        if {$legalise} {
            lappend free $inst
            dpl::set_padding_inst $inst $::place_padding $::place_padding
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $free { dpl::set_padding_inst $inst 0 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalise_new_cells $before
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

# cells that moved, changed size or are new; a threshold swap keeps its size
# and its pins
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} { lappend changed $inst; continue }
    lassign [dict get $before $name] old_master old_location
    if {$old_location ne [$inst getLocation]} { lappend changed $inst; continue }
    set old [[ord::get_db] findMaster $old_master]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} { lappend changed $inst }
}
puts "eco: [llength $changed] cells moved, resized or added"

if {[llength $changed]} {
    # Only the nets of changed cells are routed again; every other net keeps
    # its wires, so that the repairs made on them still hold. A fresh route
    # of the whole lane moved nets that the repairs were made for and left
    # setup, hold and slew misses (runs/lane_signoff_3.rst).
    # The nets of the cells beside a changed one, within 2 um in its row
    # and the rows above and below, are routed again too, so that the
    # router has room at the changed cells' pins: with only the changed
    # cells' nets free, the router found no access point on a scan flop's
    # SE pin 4 sites from a driver whose input net was split (DRT-1231,
    # runs/lane_signoff_4.rst).
    set reach [ord::microns_to_dbu 2]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rerouted [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry x_min x_max other
                if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} { dict set rerouted $other 1 }
            }
        }
    }
    foreach inst $changed { dict set rerouted $inst changed }
    set nets [dict create]
    dict for {inst kind} $rerouted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            # a neighbour's clock net keeps the tree stage's route
            if {$kind ne "changed" && [$net getSigType] eq "CLOCK"} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets of [dict size $rerouted] cells rerouted, the others keep their wires"
    set eco_overflow_limit [expr {[info exists eco_overflow_limit] ? $eco_overflow_limit : 0}]
    set report $out/reports/eco_congestion.rpt
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        set overflow [llength [regexp -all -inline -line {^violation type:.*$} [read $handle]]]
        close $handle
    }
    puts "eco: $overflow congested g-cells after the incremental route"
    if {$overflow > $eco_overflow_limit} {
        write_db $out/5_3_eco.failed.odb
        fail "the ECO's global route left $overflow congested g-cells, more than $eco_overflow_limit"
    }
    # A marker report each round, to show where a route that stalls is stuck.
    # The rounds are capped (eco_route_rounds, 20 unless the level sets it):
    # in runs/lane_signoff_4.rst the lane's route was at 8 markers after 10
    # rounds and 3 after 20, and took 35 more to reach 2, which no further
    # round moved; the last step below takes them up.
    set eco_route_rounds [expr {[info exists eco_route_rounds] ? $eco_route_rounds : 20}]
    # A route that stops on a pin without an access point (DRT-1231) hands
    # the pin's cell to the last step below, which takes up the nets of the
    # cells around it and routes again. The lane's ECO route of
    # runs/lane_route_7.rst stopped so in its second round, at a scan flop's
    # SI pin that no changed cell touched. The stop is read from the stage's
    # log (logs/5_3_eco.log, as the flow's make writes it), since the
    # router's error carries only its number.
    set stops_file $out/reports/eco_access_stops.txt
    file delete $stops_file $out/reports/eco_drc.rpt
    set stop_cell ""
    if {[catch {detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1 -droute_end_iter $eco_route_rounds} message]} {
        write_db $out/5_3_eco.failed.odb
        set stage_log $out/logs/5_3_eco.log
        if {[string match *DRT-1231* $message] && [file exists $stage_log]} {
            set handle [open $stage_log]
            set stop_cell [record_access_stop [read $handle] $stops_file]
            close $handle
        }
        if {$stop_cell eq ""} { fail "the ECO's detailed route: $message" }
        puts "eco: the route stopped on a pin of $stop_cell without an access point"
        # the markers are not known; the last step starts from the stop
        set violations 1
    } else {
        set violations [detailed_route_num_drvs]
    }
    puts "eco: $violations routing violations"
    set eco_fix_markers [expr {[info exists eco_fix_markers] ? $eco_fix_markers : 50}]
    if {$violations > $eco_fix_markers} {
        write_db $out/5_3_eco.failed.odb
        fail "the rerouted design has $violations violations, more than the $eco_fix_markers that its last step takes up"
    }
    # From here on the level is worked on in sessions of their own, each
    # reading and writing the rerouted database.
    write_db $out/5_3_eco_routed.odb

    # The last step: the wires around the markers are taken up and routed
    # again (eco_route_fix.tcl), up to four times. An attempt that stops
    # on a pin without an access point (DRT-1231) names the pin's cell,
    # whose neighbours' nets the next attempt takes up as well.
    # The best route so far is kept: in runs/lane_route_8.rst the fourth
    # attempt took the third's 5 markers to 34 and the stage ended there.
    # An attempt that ends no better ends the step, since the router
    # repeats itself from the same wires (the same 34 with seeds 1 and 4,
    # runs/lane_signoff_7.rst). A route stopped on a pin counts as none.
    set best_db $out/5_3_eco_best.odb
    set best_report $out/reports/eco_best_drc.rpt
    file delete $best_db $best_report
    set best [expr {$stop_cell ne "" ? -1 : $violations}]
    if {$best >= 0} {
        file copy -force $out/5_3_eco_routed.odb $best_db
        if {[file exists $out/reports/eco_drc.rpt]} { file copy -force $out/reports/eco_drc.rpt $best_report }
    }
    for {set attempt 1} {$violations > 0 && $attempt <= 4} {incr attempt} {
        set log $out/reports/eco_route_fix_$attempt.log
        file delete $out/reports/eco_fix_result.txt
        set failed [catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_route_fix.tcl > $log 2>@1} message]
        set handle [open $log]
        set text [read $handle]
        close $handle
        foreach line [split $text \n] {
            if {[string match "eco route fix:*" $line]} { puts "eco: attempt $attempt, [string range $line 15 end]" }
        }
        if {$failed} {
            set stop_cell [record_access_stop $text $stops_file]
            if {$stop_cell eq ""} {
                fail "the ECO's route fix, attempt $attempt (see $log): $message"
            }
            puts "eco: attempt $attempt stopped on a pin of $stop_cell without an access point"
            continue
        }
        if {![file exists $out/reports/eco_fix_result.txt]} { fail "the ECO's route fix, attempt $attempt: no result (see $log)" }
        set handle [open $out/reports/eco_fix_result.txt]
        if {![regexp {^violations (\d+)} [read $handle] -> violations]} { fail "the ECO's route fix, attempt $attempt: unread result" }
        close $handle
        if {$best < 0 || $violations < $best} {
            set best $violations
            file copy -force $out/5_3_eco_routed.odb $best_db
            file delete $best_report
            if {[file exists $out/reports/eco_drc.rpt]} { file copy $out/reports/eco_drc.rpt $best_report }
        } else {
            puts "eco: attempt $attempt, $violations markers, no better than $best: the route of $best stands"
            file copy -force $best_db $out/5_3_eco_routed.odb
            file copy -force $best_report $out/reports/eco_drc.rpt
            set violations $best
            break
        }
    }
    file delete $best_db $best_report
    if {$violations > 0} {
        file copy -force $out/5_3_eco_routed.odb $out/5_3_eco.failed.odb
        fail "the rerouted design has $violations violations after its last step"
    }

    # Threshold swaps on the new wires
    # Extraction drops the router's patches from the wires (final.tcl), so
    # the rerouted level is extracted and timed in a session of its own,
    # and its swaps are applied to the rerouted database in another.
    set swaps_file $out/reports/eco_swaps.txt
    file delete $swaps_file
    if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_swaps.tcl >@ stdout 2>@ stderr} message]} {
        fail "threshold swaps on the rerouted wires: $message"
    }
    if {![file exists $swaps_file]} { fail "threshold swaps on the rerouted wires: no $swaps_file" }
    file delete $out/5_3_eco.odb
    if {[catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_apply.tcl >@ stdout 2>@ stderr} message]} {
        fail "threshold swaps on the rerouted database: $message"
    }
    if {![file exists $out/5_3_eco.odb]} { fail "threshold swaps on the rerouted database: no 5_3_eco.odb" }
    file delete $out/5_3_eco_routed.odb
} else {
    write_db $out/5_3_eco.odb
}
