# Global placement, port buffers, electrical repair, legalisation and the stage's checks
source [file join [file dirname [info script]] common.tcl]
open_stage $out/2_4_scan.odb
read_constraints func
set_parasitics_model
apply_dont_use

# ties, port buffers
set tie_low_pin [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
set tie_high_pin [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation 1 [lindex $tie_low_pin 0]
repair_tie_fanout -separation 1 [lindex $tie_high_pin 0]

release_test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
hold_test_ports
# buffer_ports passes over clock ports. Those whose clock the functional
# mode stops at the clock muxes meet plain logic there, so they get a port
# buffer of their own.
if {[info exists muxed_clock_ports]} {
    foreach port $muxed_clock_ports {
        insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name input_$port
    }
}

# global placement
tee -variable placement_log [list global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_padding -pad_right $place_padding]
update_parasitics

# slew, capacitance and fanout, then setup
release_test_ports
repair_design
hold_test_ports
repair_tie_fanout -separation 1 [lindex $tie_low_pin 0]
repair_tie_fanout -separation 1 [lindex $tie_high_pin 0]
detailed_placement
update_parasitics
if {$place_repair_timing} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    detailed_placement
    update_parasitics
}
global_connect

# the placer's last density overflow and its estimate of routing congestion
set overflows [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $placement_log]
set congestion [regexp -all -inline {final weighted congestion: ([0-9.]+)} $placement_log]
set placement_figures [dict create \
    placement_overflow [expr {[llength $overflows] ? [lindex $overflows end] : "none"}] \
    routing_congestion [expr {[llength $congestion] ? [lindex $congestion end] : "none"}]]

source $flow_dir/checks.tcl
set problems [check_stage place $placement_figures]
if {[llength $problems]} {
    # kept for inspection under another name, so that make does not take it
    write_db $out/3_place.failed.odb
    fail "place checks:\n[join $problems \n]"
}

write_db $out/3_1_place.odb
