# Checks that stop the flow, and the stage's figures

proc to_um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Timing set-up: no unclocked register, unconstrained endpoint, loop, port
# without a delay or generated clock without a path from its master. The
# multiple-clock check is left out, because it ignores the case analysis that
# holds the clock muxes. A port that carries a generated clock is its source,
# not an endpoint.
proc check_timing_setup {stage} {
    global out
    set report $out/reports/${stage}_check_setup.rpt
    tee -file $report -quiet [list check_setup -verbose -no_clock -unconstrained_endpoints -loops \
        -generated_clocks -no_input_delay -no_output_delay]
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
    }
    # Until the chains are stitched, a scan output is tied in the RTL or in
    # a block, and no path reaches it.
    set unstitched [expr {!$::chains_stitched}]
    set handle [open $report]
    set problems {}
    set heading ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^Warning: (.*)} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || $name in $clock_sources} continue
        if {$unstitched && [string match {scan_out\[*\]} $name]} continue
        if {[tied_endpoint $name]} continue
        lappend problems "$heading $name"
    }
    close $handle
    if {[llength $problems]} {
        return [list "check_setup:\n[join [lrange $problems 0 19] \n]"]
    }
    return {}
}

# An endpoint that the RTL ties to a constant, a memory's unused write data
# bit or an output, has no path to time. After the repairs OpenSTA can lose
# the constant of a new tie cell, so the driver is looked up as well.
proc tied_endpoint {name} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set pin [sta::get_port_pin_error port $port]
        set net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { return 0 }
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
        if {$inst eq "NULL"} { return 0 }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return 1 }
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Placement legality of every instance
proc check_legal_placement {stage} {
    global out
    if {[catch {check_placement -verbose -report_file_name $out/reports/${stage}_check_placement.rpt} message]} {
        return [list "check_placement: $message"]
    }
    return {}
}

# Macros: fixed, inside the core, on the site grid and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set problems {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro $name lies outside the core"
        }
        foreach {other_name other} $boxes {
            if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] \
                && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
                lappend problems "macros $name and $other_name overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $problems
}

# Every supply pin of every instance on a supply net, and each supply net
# one connected grid with its pins
proc check_supplies {stage} {
    global out
    set block [ord::get_db_block]
    set problems {}
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr open
                if {$open <= 10} {
                    lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [[$iterm getMTerm] getSigType]] net"
                }
            }
        }
    }
    if {$open > 10} { lappend problems "and [expr {$open - 10}] more unconnected supply pins" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $out/reports/${stage}_grid_$net.rpt} message]} {
            lappend problems "power grid of $net: $message"
        }
    }
    return $problems
}

proc write_figures {stage figures} {
    global out
    set handle [open $out/reports/${stage}_figures.txt w]
    dict for {key value} $figures { puts $handle "$key $value" }
    close $handle
}

# Timing reports at the slow corner (setup) and both corners (hold), and the
# stage's figures for the run table
proc report_stage {stage {figures {}}} {
    global out
    set time_unit 1e-12
    dict set figures setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] / $time_unit}]]
    dict set figures setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] / $time_unit}]]
    dict set figures hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] / $time_unit}]]
    set cells 0
    set area 0.0
    set fixed_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set box_area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set fixed_area [expr {$fixed_area + $box_area}]
        } else {
            incr cells
            set area [expr {$area + $box_area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.1f $area]
    dict set figures macro_area_um2 [format %.1f $fixed_area]
    dict set figures core_area_um2 [format %.1f $core_area]
    dict set figures utilization_pct [format %.1f [expr {100 * ($area + $fixed_area) / $core_area}]]
    write_figures $stage $figures

    tee -file $out/reports/${stage}_timing.rpt -quiet [list report_timing_detail]
    return $figures
}

proc report_timing_detail {} {
    set path_args {-format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}
    puts "== setup, worst paths per group"
    report_checks -path_delay max -group_path_count 5 {*}$path_args
    puts "== hold, worst paths per group"
    report_checks -path_delay min -group_path_count 5 {*}$path_args
    puts "== summary"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc check_stage {stage {figures {}}} {
    set problems {}
    lappend problems {*}[check_timing_setup $stage]
    lappend problems {*}[check_legal_placement $stage]
    lappend problems {*}[check_macros]
    lappend problems {*}[check_supplies $stage]
    set figures [report_stage $stage $figures]
    dict for {key value} $figures { puts [format "%-18s %s" $key $value] }
    return $problems
}
