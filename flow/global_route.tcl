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

# Repair on the routed estimate, then a fresh route of the repaired netlist.
# Incremental routing after every change crawled on a route with overflow.
# The output stage stays out of repair, as in the clock tree stage, since
# the transmit pins are judged one corner at a time.
set transmit_items [transmit_stage_items]
foreach item $transmit_items { $item setDoNotTouch 1 }
exclude_transmit_ports
release_test_ports
repair_design
hold_test_ports
repair_timing -setup -setup_margin 0 -skip_last_gasp
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

set overflow [route_and_count global_route_repair_congestion.rpt "global route after repair"]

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
