# Timing repair on the routed database, with the extracted wires, and a
# reroute of the nets that it touched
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
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_last_gasp
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
detailed_placement
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

# A net whose pins moved or changed cell keeps wires that no longer reach
# them, so its wires go before the reroute.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -or_seed 1 -verbose 1

set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations > 0} {
    write_db $out/5_3_eco.failed.odb
    fail "the rerouted design has $violations violations"
}
write_db $out/5_3_eco.odb
