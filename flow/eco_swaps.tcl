# Threshold swaps on the rerouted level, for eco.tcl: the setup and slew
# misses that the reroute left, mended without moving a wire. It writes the
# swaps, each cell's name and new master, to reports/eco_swaps.txt.
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_3_eco_routed.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
apply_dont_use

extract_wires $out/5_3_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: rerouted, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

set transmit_items [transmit_stage_items]
foreach item $transmit_items { $item setDoNotTouch 1 }
exclude_transmit_ports

# the router's incremental mode first, as in eco.tcl
global_route -start_incremental

# slews: the driver in its fastest flavour
set slew_limit [sta::max_slew_check_limit]
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} { lappend drivers [get_full_name [get_cells -of_objects $driver]] }
}
foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[$db_inst isDoNotTouch] || [$db_inst isBlock]} continue
    set lib_name [get_name [get_lib_cells -of_objects $cell]]
    if {![regsub {_ASAP7_75t_(L|R)$} $lib_name {_ASAP7_75t_SL} fast]} continue
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
}

# The extraction is sign-off's own, so a small margin serves.
repair_timing -setup -setup_margin 2 -skip_last_gasp -sequence "vt_swap"

report_worst_slack -max -digits 1
open_shift_paths
report_worst_slack -min -digits 1
close_shift_paths
puts "eco: after the swaps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
include_transmit_ports

source $flow_dir/swaps.tcl
puts "eco: [write_swaps $before $out/reports/eco_swaps.txt] threshold swaps written"
