# OpenSTA: both levels linked flat, one mode and corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
set lanes 8

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {check message} {
    puts "FAIL $check: $message"
    exit 1
}

# Netlists and parasitics. A placed run reads the flow's netlists and no
# parasitics, with ideal clocks; the real run reads sign-off's layout
# netlists and extracted parasitics, with propagated clocks.
set stage [setting STAGE final]
if {$stage eq "place"} {
    set lane_netlist [setting LANE_NETLIST $root/build/flow/cpe_lane/3_place.v]
    set top_netlist [setting TOP_NETLIST $root/build/flow/cpe_top/3_place.v]
} elseif {$stage eq "final"} {
    set lane_signoff [setting LANE_SIGNOFF $root/build/signoff/cpe_lane]
    set top_signoff [setting TOP_SIGNOFF $root/build/signoff/cpe_top]
    set lane_netlist [setting LANE_NETLIST $lane_signoff/layout/final.v]
    set top_netlist [setting TOP_NETLIST $top_signoff/layout/final.v]
} else {
    stop flat "STAGE is place or final, not $stage"
}

namespace eval flat {
    variable skipped {}
    variable annotation_miss ""
}

proc flat::ignore {args} { return "" }

proc flat::lane_clocks {lane args} {
    set names {}
    foreach name [concat {*}$args] {
        switch -- $name {
            rx_fwd_clk - tx_fwd_clk { lappend names ${name}_$lane }
            default { lappend names $name }
        }
    }
    return [get_clocks $names]
}

proc flat::lane_objects {kind lane args} {
    set found {}
    foreach pattern [concat {*}$args] {
        set objects [$kind -quiet u_lane_$lane/$pattern]
        if {![llength $objects]} { error "$kind u_lane_$lane/$pattern matches nothing" }
        lappend found {*}$objects
    }
    return $found
}

proc flat::lane_ports {lane args} {
    return [lmap name [concat {*}$args] { string cat lane_port: $name }]
}

# A bound on a lane port is the lane's assumption about its surroundings.
# Flat, the path runs on into the top, which its own constraints cover.
proc flat::apply {lane command args} {
    variable skipped
    if {[string match *lane_port:* $args]} {
        lappend skipped "u_lane_$lane: $command [regsub -all {lane_port:} $args {}]"
        return
    }
    $command {*}$args
}

# The lane's own exceptions hold inside each instance. They are read from
# its constraints with the clocks renamed to the top's; clocks, port delays,
# loads and derates there are the top's to set.
proc read_lane_exceptions {mode lane} {
    set reader [interp create]
    $reader eval [list set mode $mode]
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
        set_clock_latency set_case_analysis set_timing_derate set_driving_cell set_load
        set_input_delay set_output_delay get_lib_cells all_inputs all_outputs all_clocks at_mean_arrival} {
        $reader alias $command flat::ignore
    }
    $reader alias get_clocks flat::lane_clocks $lane
    $reader alias get_cells flat::lane_objects get_cells $lane
    $reader alias get_pins flat::lane_objects get_pins $lane
    $reader alias get_nets flat::lane_objects get_nets $lane
    $reader alias get_ports flat::lane_ports $lane
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
        $reader alias $command flat::apply $lane $command
    }
    $reader eval {
        rename source tcl_source
        proc source {file} {
            if {[file tail $file] eq "sdc.tcl"} return
            uplevel 1 [list tcl_source $file]
        }
    }
    set status [catch {$reader eval [list source $::root/constraints/cpe_lane.$mode.sdc]} message]
    interp delete $reader
    if {$status} { stop flat "lane constraints in u_lane_$lane: $message" }
}

proc read_flat_design {check mode corner} {
    global root lanes stage lane_netlist top_netlist

    # views of one corner
    catch {suppress_msg 1212}
    foreach lib [cell_libs [string tolower $corner]] { read_liberty $lib }
    foreach macro $::memory_macros { read_liberty [macro_lib $macro] }

    # both levels, linked flat
    foreach netlist [list $lane_netlist $top_netlist] {
        if {![file exists $netlist]} { stop $check "no netlist $netlist" }
    }
    read_verilog $lane_netlist
    read_verilog $top_netlist
    if {![link_design cpe_top]} { stop $check "cpe_top does not link" }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {[get_cells -quiet u_lane_$lane] eq "" || [get_cells -quiet u_lane_$lane/*] eq ""} {
            stop $check "u_lane_$lane is not linked to the lane's netlist"
        }
    }

    # parasitics, each lane's under its instance
    if {$stage eq "final"} {
        set lane_spef $::lane_signoff/parasitics/$corner.spef
        set top_spef $::top_signoff/parasitics/$corner.spef
        foreach spef [list $lane_spef $top_spef] {
            if {![file exists $spef]} { stop $check "no parasitics $spef" }
        }
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {![read_spef -path u_lane_$lane $lane_spef]} { stop $check "reading $lane_spef into u_lane_$lane" }
        }
        if {![read_spef $top_spef]} { stop $check "reading $top_spef" }
        set ::clock_tree_built 1

        # every loaded driver annotated
        # A driver with no load has no net in the SPEF (unused memory read
        # bits, the tree's load cells). A net that crosses a lane's pin is
        # split there between the two SPEF files, which the timer does not
        # join: a top net that runs on into a lane has its loads inside the
        # lane read as missing, and a net that a lane drives out into the top
        # has its loads in the top read as missing. The wires beyond the pin
        # are in the other level's SPEF, and flat timing goes without them.
        # Anything else fails.
        set annotation [setting OUT $root/build/scripts]/parasitics_$corner.txt
        file mkdir [file dirname $annotation]
        report_parasitic_annotation -report_unannotated > $annotation
        set text [read [set handle [open $annotation]]][close $handle]
        if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            stop $check "no parasitic annotation summary in $annotation"
        }
        set section ""
        set unloaded 0
        set into_lanes 0
        set out_of_lanes 0
        set driver ""
        set bad {}
        foreach line [split $text \n] {
            if {[string match "Found * partially unannotated drivers." $line]} { set section partial; continue }
            if {[string match "Found * unannotated drivers." $line]} { set section missing; continue }
            if {[string trim $line] eq ""} continue
            set name [string trim $line]
            if {$section eq "missing"} {
                set object [get_pins -quiet $name]
                if {$object ne ""} {
                    set net [get_nets -quiet -of_objects $object]
                } elseif {[get_ports -quiet $name] ne ""} {
                    set net [get_nets -quiet $name]
                } else {
                    lappend bad "unknown driver $name"
                    continue
                }
                set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
                if {![llength $loads]} { incr unloaded; continue }
                set outside [lsearch -all -inline -not -glob [lmap load $loads {get_full_name $load}] u_lane_*]
                if {[llength $outside]} { lappend bad "driver $name"; continue }
                incr into_lanes [llength $loads]
            } elseif {$section eq "partial" && [string match "  *" $line]} {
                if {[string match u_lane_* $name]} { incr into_lanes; continue }
                if {[string match u_lane_* $driver]} { incr out_of_lanes; continue }
                lappend bad "load $name"
            } elseif {$section eq "partial"} {
                set driver $name
            }
        }
        puts "$check: $unloaded drivers without load, $into_lanes loads inside a lane on top nets that run into it, $out_of_lanes loads in the top on nets that a lane drives"
        # Timing goes on, so that the figures are seen, and the session fails at its end.
        if {[llength $bad]} {
            set ::flat::annotation_miss "[llength $bad] loaded pins without parasitics ([join [lrange $bad 0 4] {, }]), see $annotation"
            puts "$check: $::flat::annotation_miss"
        }
    }

    # constraints, read from the project's root like sign-off
    set ::mode $mode
    set here [pwd]
    cd $root
    if {[catch {read_sdc constraints/cpe_top.$mode.sdc} message]} { stop $check "cpe_top.$mode.sdc: $message" }
    for {set lane 0} {$lane < $lanes} {incr lane} { read_lane_exceptions $mode $lane }
    set extra [setting EXTRA_SDC ""]
    if {$extra ne "" && [catch {read_sdc $extra} message]} { stop $check "$extra: $message" }
    cd $here
    foreach line $flat::skipped { puts "not applied flat: $line" }
}
