# Forwarded clocks and their data pins after the tree, one corner a session,
# since with two corners loaded a generated clock's latency mixes them
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
open_stage $out/4_cts.odb [list $corner]
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $out/reports/transmit_$corner.rpt
dict for {clock patterns} $forwarded_clocks {
    set ports [get_ports $patterns]
    tee -file $report -append -quiet [list report_checks -to $ports -path_delay min_max -group_path_count 2 \
        -format full_clock_expanded -digits 1]

    # the data pins' latest arrivals of either edge, and the clock pin's
    set arrivals {}
    foreach port $ports {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            lappend arrivals [list [get_property $pin arrival_max_$edge] [get_full_name $port] $edge]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    set clock_pin [lindex [get_property [get_clocks $clock] sources] 0]
    set line [format "transmit %s %s: %d data pins, arrivals %.1f (%s %s) to %.1f (%s %s), spread %.1f ps; clock pin %.1f rise, %.1f fall" \
        $clock $corner [llength $ports] {*}[lindex $arrivals 0] {*}[lindex $arrivals end] $spread \
        [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_max_fall]]
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
}
