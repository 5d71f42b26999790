# Global routing, judged by its overflow, and timing on its parasitics
source [file join [file dirname [info script]] common.tcl]
open_stage $out/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -congestion_report_file $out/reports/global_route_congestion.rpt \
    -allow_congestion -verbose]
write_guides $out/5_1_global_route.guide

# the final congestion table's total overflow
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    fail "no congestion table in the global route's report"
}
estimate_parasitics -global_routing

set ::chains_stitched 1
source $flow_dir/checks.tcl
set problems [check_stage global_route [dict create route_overflow $overflow]]
if {$overflow > 0} { lappend problems "global route left $overflow overflows" }
if {[llength $problems]} {
    write_db $out/5_1_global_route.failed.odb
    fail "global route checks:\n[join $problems \n]"
}
write_db $out/5_1_global_route.odb
