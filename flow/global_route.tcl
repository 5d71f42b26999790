# Global routing, repair on its parasitics, antenna repair
source [file join [file dirname [info script]] common.tcl]
open_stage $out/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
apply_dont_use

# The tree's root nets carry a double-spacing rule. Under congestion the
# router drops it from one clock net a round and starts again, which does not
# end with hundreds of clock nets; the trunks run on M4 and M5 without it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A route and its final congestion table's total overflow, which may not pass
# the level's limit. Each round against overflow takes most of a minute on
# the lane, so the rounds stop at twenty, and what overflow is left goes to
# the limit.
set overflow_limit [expr {[info exists route_overflow_limit] ? $route_overflow_limit : 0}]
proc route_and_count {report what} {
    global out overflow_limit
    tee -variable route_log [list global_route -congestion_report_file $out/reports/$report \
        -congestion_iterations 20 -allow_congestion -verbose]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
        fail "no congestion table in the global route's report"
    }
    if {$overflow > $overflow_limit} {
        write_db $out/5_1_global_route.failed.odb
        fail "$what left $overflow overflows, more than $overflow_limit"
    }
    return $overflow
}
set overflow [route_and_count global_route_congestion.rpt "global route"]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimate. Where the route has few overflows, only the
# nets that repair and legalization change are routed again and the rest
# keep their wires, so that repair is judged on the wires that stay: a fresh
# route of the repaired lane put the history read nets back at -201.6 ps
# after repair had met +1.4 ps on the first route (runs/lane_route_4.rst).
# Where hundreds of overflows are left, incremental routing crawled, so a
# fresh route follows repair instead. Setup is repaired to the level's margin, which
# covers what detailed routing adds to the global route's estimate (30 ps
# on the lane's history reads in that run). The output stage stays out of
# repair, as in the clock tree stage, since the transmit pins are judged
# one corner at a time.
set incremental [expr {$overflow < 100}]
set margin [expr {[info exists route_setup_margin_ps] ? $route_setup_margin_ps : 0}]
set transmit_items [transmit_stage_items]
foreach item $transmit_items { $item setDoNotTouch 1 }
exclude_transmit_ports
release_test_ports
# Slew and capacitance are repaired to margins under their limits, for what
# the detailed route adds to the estimate: on the lane's route of 6dde6d8,
# the 158 pins over the 320 ps limit after detailed routing read 224 to 449 ps
# on the global route's estimate, 136 of them over 256 ps and all over
# 224 ps (runs/lane_signoff_4.rst).
repair_design -slew_margin 30 -cap_margin 20
hold_test_ports
if {$incremental} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/global_route_design_congestion.rpt
    estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $margin -skip_last_gasp
allow_hold_cells
# func-state hold first, with the shift paths closed, as in eco.tcl: the
# scan chain heads fed from scan_in are timed only here
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
open_shift_paths
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
close_shift_paths
if {$incremental} { global_route -start_incremental }
detailed_placement
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

if {$incremental} {
    # The incremental route prints no congestion table; its report lists
    # each overflowing g-cell, and any one of them fails as the table would.
    set report $out/reports/global_route_repair_congestion.rpt
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        set overflow [llength [regexp -all -inline -line {^violation type:.*$} [read $handle]]]
        close $handle
    }
    puts "FLOW global route after repair: $overflow congested g-cells"
    if {$overflow > $overflow_limit} {
        write_db $out/5_1_global_route.failed.odb
        fail "global route after repair left $overflow congested g-cells, more than $overflow_limit"
    }
} else {
    set overflow [route_and_count global_route_repair_congestion.rpt "global route after repair"]
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[info exists antenna_diode]} { repair_antennas $antenna_diode -iterations 3 }
check_antennas -report_file $out/reports/global_route_antennas.rpt
global_connect
estimate_parasitics -global_routing
write_guides $out/5_1_global_route.guide

set ::chains_stitched 1
source $flow_dir/checks.tcl
set problems [check_stage global_route [dict create route_overflow $overflow]]
if {[llength $problems]} {
    write_db $out/5_1_global_route.failed.odb
    fail "global route checks:\n[join $problems \n]"
}
write_db $out/5_1_global_route.odb
