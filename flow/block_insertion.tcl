# A hardened block's core_clk insertion from its clock tree database, one
# corner a session: arrivals at its registers and memories, counted from its
# clock pin
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
open_stage $::env(BLOCK_ODB) [list $corner]
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Arrivals count from the clock pin's first load, since the SDC's input
# driver, which the top's tree replaces, is timed up to there.
set origin ""
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$origin eq "" || $arrival < $origin} { set origin $arrival }
}
if {$origin eq ""} { fail "core_clk reaches no pin in $::env(BLOCK_ODB)" }
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $origin}]
}
if {![llength $arrivals]} { fail "no register on core_clk in $::env(BLOCK_ODB)" }
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "insertion %s %s: %d clock pins, mean %.1f, earliest %.1f, latest %.1f ps" \
    $level $corner [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
