# OpenROAD: shared set-up for every stage

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set level $::env(LEVEL)
set out $::env(OUT)
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
file mkdir $out/reports

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Stop the stage on a failed check, after the report that shows it.
proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

set build [file dirname $out]
proc hard_block_lef {block} { return $::build/$block/$block.lef }
proc hard_block_lib {block corner} { return $::build/$block/${block}_[string toupper $corner].lib }

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach macro $::macros { read_lef [macro_lef $macro] }
    foreach block $::hard_blocks { read_lef [hard_block_lef $block] }
}

# Slow corner for setup, fast for hold. The SRAMs ship a typical view only,
# which stands in at both corners under the SDC's wider derate.
proc read_timing_views {{corners {ss ff}}} {
    # the platform's views carry timing groups on output pins, which OpenSTA ignores
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner] { read_liberty -corner $corner $lib }
        foreach macro $::macros { read_liberty -corner $corner [macro_lib $macro] }
        foreach block $::hard_blocks { read_liberty -corner $corner [hard_block_lib $block $corner] }
    }
}

proc open_stage {odb {corners {ss ff}}} {
    read_physical
    read_timing_views $corners
    read_db $odb
}

# The SDC is read from the project's root, as sign-off reads it. Every
# warning while reading it (a name that matches nothing, above all) fails.
proc read_constraints {mode} {
    global root level out
    set sdc $root/constraints/$level.$mode.sdc
    set here [pwd]
    cd $root
    set status [catch {tee -file $out/reports/sdc_$mode.log [list read_sdc -echo constraints/$level.$mode.sdc]} message]
    cd $here
    if {$status} { fail "reading $sdc: $message" }
    set log [open $out/reports/sdc_$mode.log]
    set text [read $log]
    close $log
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        fail "$sdc: [join $warnings "\n"]"
    }
}

# With ideal clocks, a forwarded clock would leave its port with no delay,
# although its edges pass the same output-stage flop and gate as its data.
# Until the tree is built, it gets the latest arrival at its data pins from
# the master's rising edge, which is that stage's delay.
proc set_forwarded_clock_latency {} {
    global forwarded_clocks
    if {![info exists forwarded_clocks]} return
    if {[info exists ::clock_tree_built] && $::clock_tree_built} return
    set_clock_latency -source 0 [get_clocks [dict keys $forwarded_clocks]]
    sta::worst_slack_cmd max
    # every clock's figure first, since a new latency drops the arrivals
    set latencies {}
    dict for {clock ports} $forwarded_clocks {
        set latest 0.0
        foreach port [get_ports $ports] {
            set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ \S+ \^} [$path tag]]} {
                        set latest [expr {max($latest, [$path arrival])}]
                    }
                }
                $paths finish
            }
        }
        dict set latencies $clock $latest
    }
    dict for {clock latest} $latencies {
        set_clock_latency -source [sta::time_sta_ui $latest] [get_clocks $clock]
    }
}

proc update_parasitics {} {
    estimate_parasitics -placement
    set_forwarded_clock_latency
}

# test_mode and scan_en are held by case analysis in func, and buffer_ports
# and repair_design pass over held nets, although scan_en reaches every scan
# flop. They are released while ports and nets are buffered.
proc release_test_ports {} { unset_case_analysis [get_ports {test_mode scan_en}] }
proc hold_test_ports {} { set_case_analysis 0 [get_ports {test_mode scan_en}] }

# Hold repair times the shift paths too: the functional SDC holds test_mode
# and scan_en at 0, which leaves every scan input untimed, and the lane's
# first sign-off run missed shift hold by 39.5 ps at a synchronizer. The two
# ports are freed but their own paths are not timed, and scan_clk is apart
# from the functional clocks, which never run with it.
#
# The SDC references the scan ports to scan_clk's mean arrival at the
# registers, which in func is the ideal source, since scan_clk reaches no
# register there. Once the two ports are freed, scan_clk reaches every
# register, so the scan ports take the mean arrival again, as in the shift
# SDC: left on the ideal source, scan_in met chain heads up to 861 ps early,
# a hold miss that shift mode does not have (runs/top_route_5.rst).
proc scan_port_delays {} {
    set reference [at_mean_arrival scan_clk]
    set inputs [get_ports {scan_in[*]}]
    set outputs [get_ports {scan_out[*]}]
    set_input_delay {*}$reference -max 3000 $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max 3000 $outputs
    set_output_delay {*}$reference -min 0 $outputs
}
#
# In shift the tester drives and samples every functional port on scan_clk
# too, at scan_clk's mean arrival, as the shift SDC says. With the ports on
# their functional references alone, a register on a clock whose tree runs
# apart from the mean met its input early in shift, a hold miss that the
# repair never saw (runs/top_signoff_3.rst: -86.4 ps at SS, reg_wdata into
# the register port's flops). The first time the shift paths open, each
# functional port also takes scan_clk's delays. OpenSTA can neither replace
# nor unset a delay with a reference pin, so they stay, and while the shift
# paths are closed, the paths from scan_clk through the pins behind each
# input, and through the pins ahead of each output to scan_clk, are false
# (a port itself is no point that -through matches). Resets keep the
# SDC's own delays and bounds in both modes, so they are left out.
proc shift_ports {direction} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set ports {}
    set all [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach port $all {
        set name [get_full_name $port]
        if {$name in $sources || [regexp {^(scan_in|scan_out|scan_en|test_mode)(\[|$)|rst_n} $name]} continue
        lappend ports $port
    }
    return $ports
}
# the pins behind input ports or ahead of output ports
proc port_side_pins {ports direction} {
    set pins {}
    set block [ord::get_db_block]
    foreach port $ports {
        set db_net [[$block findBTerm [get_full_name $port]] getNet]
        if {$db_net eq "NULL"} continue
        set net [get_nets -quiet [$db_net getName]]
        if {$net eq ""} continue
        set filter [expr {$direction eq "input" ? "direction==input" : "direction==output"}]
        lappend pins {*}[get_pins -quiet -of_objects $net -filter $filter]
    }
    return $pins
}
proc functional_port_shift_delays {} {
    if {[info exists ::shift_port_pins]} {
        lassign $::shift_port_pins inputs outputs
        if {[llength $inputs]} { unset_path_exceptions -from [get_clocks scan_clk] -through $inputs }
        if {[llength $outputs]} { unset_path_exceptions -through $outputs -to [get_clocks scan_clk] }
        return
    }
    set reference [at_mean_arrival scan_clk]
    set inputs [shift_ports input]
    set outputs [shift_ports output]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max 3000 -add_delay $inputs
        set_input_delay {*}$reference -min 0 -add_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max 3000 -add_delay $outputs
        set_output_delay {*}$reference -min 0 -add_delay $outputs
    }
    set ::shift_port_pins [list [port_side_pins $inputs input] [port_side_pins $outputs output]]
}
proc functional_port_shift_paths_off {} {
    if {![info exists ::shift_port_pins]} return
    lassign $::shift_port_pins inputs outputs
    if {[llength $inputs]} { set_false_path -from [get_clocks scan_clk] -through $inputs }
    if {[llength $outputs]} { set_false_path -through $outputs -to [get_clocks scan_clk] }
}
proc open_shift_paths {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_false_path -from [get_ports {test_mode scan_en}]
    set functional {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "scan_clk"} { lappend functional $clock }
    }
    set_clock_groups -name shift_apart -logically_exclusive -group [get_clocks scan_clk] -group $functional
    scan_port_delays
    functional_port_shift_delays
}
proc close_shift_paths {} {
    functional_port_shift_paths_off
    unset_clock_groups -logically_exclusive -name shift_apart
    unset_path_exceptions -from [get_ports {test_mode scan_en}]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    scan_port_delays
}

# Latest arrival at a pin from a clock's rising edge at its source, in ps,
# clock paths only; empty where the clock does not reach the pin
proc clock_arrival {pin clock} {
    set latest ""
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock" [$path tag]]} continue
            set value [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $value > $latest} { set latest $value }
        }
        $paths finish
    }
    return $latest
}

proc set_parasitics_model {} {
    source $::kit_dir/setRC.tcl
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

proc apply_dont_use {} {
    set_dont_use $::dont_use
}
proc allow_hold_cells {} {
    unset_dont_use [get_lib_cells $::hold_cells]
}

# With both corners loaded, the transmit pins read up to 300 ps off, and
# repair_timing, which cannot mend them, stopped there before the history
# compares (runs/lane_route_4.rst). They are judged one corner at a time
# (transmit.tcl), so repair leaves them out and they come back after it.
proc exclude_transmit_ports {} {
    global forwarded_clocks
    if {![info exists forwarded_clocks] || ![dict size $forwarded_clocks]} return
    set_false_path -to [get_ports [concat {*}[dict values $forwarded_clocks]]]
}
proc include_transmit_ports {} {
    global forwarded_clocks
    if {![info exists forwarded_clocks] || ![dict size $forwarded_clocks]} return
    unset_path_exceptions -to [get_ports [concat {*}[dict values $forwarded_clocks]]]
}

# The transmit output stage's gates and port buffers and the nets they drive,
# which repair leaves alone: with two corners loaded a forwarded clock's
# latency mixes them, so the transmit pins are judged one corner at a time.
# The stage's flops and their output nets stay free, so that hold buffers can
# go ahead of them and on their chain branches.
proc transmit_stage_items {} {
    global forwarded_clocks transmit_stage
    if {![info exists forwarded_clocks]} { return {} }
    set block [ord::get_db_block]
    set items {}
    foreach port [get_ports [concat {*}[dict values $forwarded_clocks] [dict keys $forwarded_clocks]]] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        lappend items $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend items [$iterm getInst] }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match $transmit_stage [$inst getName]]} continue
        # A flop's output net also feeds the next flop of its scan chain,
        # where hold repair must be free to buffer the chain branch: a shift
        # path from the early-clocked launch flops missed hold by 155 ps.
        if {[[$inst getMaster] isSequential]} continue
        lappend items $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                lappend items $net
            }
        }
    }
    return [lsort -unique $items]
}

# One extraction serves both corners, whose RC differ only in the libraries.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner {ss ff} { read_spef -corner $corner $spef }
}
