# Timing views against the design they stand for, at the block pins
source [file join [file dirname [info script]] flat_design.tcl]

set out [setting OUT $root/build/scripts/view_check]
file mkdir $out
# A view is kinder than its design when it shows more slack at a pin. It
# may be kinder by at most this margin, which stays below the 8 ps hold
# uncertainty, so that a hold path that a view passes cannot miss by its
# whole uncertainty.
set margin_ps [setting MARGIN_PS 5.0]
set lane_views [setting LANE_VIEWS $root/build/flow/cpe_lane]
set top_views [setting TOP_VIEWS $root/build/flow/cpe_top]
if {$stage eq "final"} {
    set top_spef_dir $top_signoff/parasitics
}

proc view_file {level mode corner} {
    set folder [expr {$level eq "cpe_lane" ? $::lane_views : $::top_views}]
    return $folder/$level[expr {$mode eq "func" ? "" : "_$mode"}]_$corner.lib
}

# Clocks, and the forwarded clocks, whose edges the clock targets judge
set clock_pins {core_clk rx_fwd_clk scan_clk reg_clk tx_fwd_clk}

# Sessions, as for flat timing: setup and hold at SS, hold at FF, each mode.
# In each, the lane's views are judged against flat timing at the lanes'
# pins, and the top's view against the top's own timing at its ports. The
# top's views are written with the lane's functional views, as the top's
# flow reads them, so its own timing uses those in shift too.
if {![info exists ::env(SESSION)]} {
    set sessions [setting SESSIONS {func SS {max min} func FF min shift SS {max min} shift FF min}]
    set levels [setting LEVELS {cpe_lane cpe_top}]
    set report $out/report.txt
    set handle [open $report w]
    set failures {}

    proc run_session {kind mode corner checks} {
        set figures $::out/${kind}_${mode}_$corner.txt
        set log $::out/${kind}_${mode}_$corner.log
        file delete $figures
        set status [catch {
            exec env SESSION=$kind/$mode/$corner/[join $checks ,] FIGURES=$figures \
                sta -no_init -no_splash -exit [info script] > $log 2>@1
        }]
        set text [read [set handle [open $log]]][close $handle]
        foreach line [regexp -all -inline -line {^(?:FAIL|note) .*$} $text] { puts $line }
        if {$status || ![file exists $figures]} {
            lappend ::failures "the $kind session of $mode $corner stopped, see $log"
            return {}
        }
        set result {}
        foreach line [split [read [set handle [open $figures]]][close $handle] \n] {
            if {[llength $line] == 3} { dict set result [lindex $line 0] [lrange $line 1 2] }
        }
        return $result
    }

    # Differences by pin class: a pin's class is its port name up to the
    # first underscore (cz, dz, al, rx, scan), or the AXI channel (m_axi_aw).
    proc pin_class {name} {
        set port [lindex [split $name /] end]
        if {[regexp {^(m_axi_(?:aw|ar|w|b|r))} $port -> channel]} { return $channel }
        return [lindex [split [regsub {\[.*$} $port {}] _] 0]
    }

    proc compare {level mode corner delay design view} {
        set name [expr {$delay eq "max" ? "setup" : "hold"}]
        set column [expr {$delay eq "max" ? 0 : 1}]
        set classes {}
        array set found {}
        dict for {pin values} $design {
            if {[string match */* $pin] != ($level eq "cpe_lane")} continue
            set class [pin_class $pin]
            dict incr classes $class
            set design_slack [lindex $values $column]
            if {![dict exists $view $pin]} {
                lappend found(missing,$class) $pin
                continue
            }
            set view_slack [lindex [dict get $view $pin] $column]
            if {$design_slack eq "-" && $view_slack eq "-"} {
                lappend found(untimed,$class) $pin
            } elseif {$view_slack eq "-"} {
                lappend found(view_untimed,$class) $pin
            } elseif {$design_slack eq "-"} {
                lappend found(design_untimed,$class) $pin
            } else {
                lappend found(compared,$class) [list [expr {$view_slack - $design_slack}] $pin]
            }
        }
        set subject [expr {$level eq "cpe_lane" ? "cpe_lane views against flat" : "cpe_top view against its own timing"}]
        puts $::handle "$subject, $mode $corner $name:"
        puts $::handle [format "  %-6s %5s %5s  %-40s %-40s %s" class pins timed "view kinder by, ps" "view harsher by, ps" "untimed in view, design"]
        foreach class [lsort [dict keys $classes]] {
            foreach group {compared view_untimed design_untimed missing} {
                set $group [expr {[info exists found($group,$class)] ? $found($group,$class) : {}}]
            }
            set compared [lsort -real -index 0 -decreasing $compared]
            set kindest [lindex $compared 0]
            set harshest [lindex $compared end]
            set kind_text "none"
            if {[llength $compared] && [lindex $kindest 0] > 0} {
                set kind_text [format "%.1f at %s" [lindex $kindest 0] [lindex $kindest 1]]
            }
            set harsh_text "none"
            if {[llength $compared] && [lindex $harshest 0] < 0} {
                set harsh_text [format "%.1f at %s" [expr {-[lindex $harshest 0]}] [lindex $harshest 1]]
            }
            puts $::handle [format "  %-6s %5d %5d  %-40s %-40s %d, %d" $class [dict get $classes $class] [llength $compared] \
                $kind_text $harsh_text [llength $view_untimed] [llength $design_untimed]]
            set label "$level $mode $corner $name $class"
            if {[llength $compared] && [lindex $kindest 0] > $::margin_ps} {
                lappend ::failures [format "%s: the view is kinder by %.1f ps at %s (margin %.1f ps)" $label \
                    [lindex $kindest 0] [lindex $kindest 1] $::margin_ps]
            }
            if {[llength $view_untimed]} {
                lappend ::failures "$label: [llength $view_untimed] pins are timed in the design and not in the view ([join [lrange $view_untimed 0 2] {, }])"
            }
            if {[llength $missing]} {
                lappend ::failures "$label: [llength $missing] pins are not in the view's session ([join [lrange $missing 0 2] {, }])"
            }
        }
    }

    foreach {mode corner checks} $sessions {
        if {"cpe_lane" in $levels} {
            set flat [run_session flat $mode $corner $checks]
            set blocks [run_session blocks_$mode $mode $corner $checks]
            if {[dict size $flat] && [dict size $blocks]} {
                foreach delay $checks { compare cpe_lane $mode $corner $delay $flat $blocks }
            }
        }
        if {"cpe_top" in $levels} {
            set own [expr {$mode eq "func" && "cpe_lane" in $levels ? $blocks : [run_session blocks_func $mode $corner $checks]}]
            set view [run_session view $mode $corner $checks]
            if {[dict size $own] && [dict size $view]} {
                foreach delay $checks { compare cpe_top $mode $corner $delay $own $view }
            }
        }
    }
    close $handle
    set text [read [set handle [open $report]]][close $handle]
    puts -nonewline $text

    set note [expr {$stage eq "place" ? " (placed netlists and views, no parasitics, ideal clocks)" : ""}]
    if {[llength $failures]} {
        foreach failure $failures { puts "FAIL view-check $failure" }
        puts "FAIL view-check: [llength $failures] misses$note, see $report"
        exit 1
    }
    puts "PASS view-check: no view is kinder than its design by more than $margin_ps ps at any pin$note"
    exit 0
}

# One session: the design in one of three forms, and each pin's worst setup
# and hold slack.
lassign [split $::env(SESSION) /] kind mode corner checks
set checks [split $checks ,]
set check "view-check $kind $mode $corner"
sta::set_thread_count [setting THREADS 2]

# Port delays count from the clock's edge at its port in every session here,
# where the SDC counts them from the registers' mean clock arrival. A view
# has no registers, so the two sides would not stand on one reference.
rename source view_check_source
proc source {args} {
    catch {uplevel 1 [list view_check_source {*}$args]} result options
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { return [list -clock $clock] }
    }
    return -options $options $result
}

proc read_sdc_from_root {check level mode} {
    set ::mode $mode
    set here [pwd]
    cd $::root
    if {[catch {read_sdc constraints/$level.$mode.sdc} message]} { stop $check "$level.$mode.sdc: $message" }
    cd $here
}

proc read_kit_views {corner} {
    catch {suppress_msg 1212}
    foreach lib [cell_libs [string tolower $corner]] { read_liberty $lib }
    foreach macro $::memory_macros { read_liberty [macro_lib $macro] }
}

proc read_view {check level mode corner} {
    set view [view_file $level $mode $corner]
    if {![file exists $view]} { stop $check "no view $view" }

    # A view older than its level's database was written from an earlier one.
    set database $::root/build/flow/$level/[expr {$::stage eq "final" ? "6_final" : "3_place"}].odb
    if {![file exists $database]} { stop $check "no database $database, which $view must be written from" }
    if {[file mtime $view] < [file mtime $database]} { stop $check "$view is older than $database" }
    if {[catch {read_liberty $view} message]} { stop $check "reading $view: $message" }
}

# the top's netlist with the lanes as their views
proc read_blocks_design {check mode corner views} {
    read_kit_views $corner
    read_view $check cpe_lane $views $corner
    if {![file exists $::top_netlist]} { stop $check "no netlist $::top_netlist" }
    read_verilog $::top_netlist
    if {![link_design cpe_top]} { stop $check "cpe_top does not link" }
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        if {[get_cells -quiet u_lane_$lane] eq ""} { stop $check "the top has no u_lane_$lane" }
    }
    if {$::stage eq "final"} {
        set spef $::top_spef_dir/$corner.spef
        if {![file exists $spef]} { stop $check "no parasitics $spef" }
        if {![read_spef $spef]} { stop $check "reading $spef" }
        set ::clock_tree_built 1
    }
    read_sdc_from_root $check cpe_top $mode
}

# the top's view alone, under a shell with its ports
proc read_view_design {check mode corner} {
    read_kit_views $corner
    read_view $check cpe_top $mode $corner
    if {![file exists $::top_netlist]} { stop $check "no netlist $::top_netlist" }
    set text [read [set handle [open $::top_netlist]]][close $handle]
    if {![regexp -indices {module cpe_top\s*\(([^;]*)\);} $text -> header]} {
        stop $check "no module cpe_top in $::top_netlist"
    }
    set ports [string range $text {*}$header]
    set declarations {}
    set position [expr {[lindex $header 1] + 3}]
    while {$position < [string length $text]} {
        set end [string first \n $text $position]
        set line [string trim [string range $text $position [expr {$end - 1}]]]
        set position [expr {$end + 1}]
        if {[regexp {^(?:input|output)\s} $line]} {
            lappend declarations $line
        } elseif {$line ne "" && ![regexp {^(?:wire|\(\*)} $line]} {
            break
        }
    }
    if {![llength $declarations]} { stop $check "no port declarations of cpe_top in $::top_netlist" }
    set connections {}
    foreach declaration $declarations {
        regexp {(\S+)\s*;} $declaration -> name
        lappend connections ".$name\($name\)"
    }
    set shell $::out/cpe_top_view_$mode.v
    set handle [open $shell w]
    puts $handle "module cpe_top_view ($ports);"
    puts $handle [join $declarations \n]
    puts $handle "cpe_top u_view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $shell
    if {![link_design cpe_top_view]} { stop $check "the view's shell does not link" }
    if {$::stage eq "final"} { set ::clock_tree_built 1 }
    read_sdc_from_root $check cpe_top $mode
}

switch -glob $kind {
    flat { read_flat_design $check $mode $corner }
    blocks_* { read_blocks_design $check $mode $corner [lindex [split $kind _] 1] }
    view { read_view_design $check $mode $corner }
    default { stop $check "no session kind $kind" }
}
if {$kind eq "flat" && $flat::annotation_miss ne ""} { stop $check $flat::annotation_miss }

proc slack_of {object delay} {
    set value [get_property $object slack_$delay]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

# Worst slack at a lane pin. Flat, a pin of the lane's hierarchy has no
# timing node, so the figure is taken at the leaf loads beyond it: inside
# the lane for an input, in the top for an output.
proc flat_pin_slack {pin delay} {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==input"]
        set ports {}
    } else {
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property $load is_hierarchical]} {
                lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $load]] -filter "direction==input"]
            } else {
                lappend loads $load
            }
        }
        set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
    }
    set worst ""
    foreach load [concat $loads $ports] {
        if {[lsearch -exact $ports $load] < 0 && [get_property $load is_hierarchical]} continue
        set value [slack_of $load $delay]
        if {$value ne "" && ($worst eq "" || $value < $worst)} { set worst $value }
    }
    return $worst
}

sta::worst_slack_cmd max
set objects {}
if {$kind eq "flat" || [string match blocks_* $kind]} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach pin [get_pins u_lane_$lane/*] {
            if {[get_name $pin] ni $clock_pins} { lappend objects $pin }
        }
    }
}
if {$kind eq "view" || [string match blocks_* $kind]} {
    foreach port [get_ports *] {
        if {[regsub {\[.*$} [get_name $port] {}] ni $clock_pins} { lappend objects $port }
    }
}
set handle [open $::env(FIGURES).partial w]
foreach object $objects {
    set values {}
    foreach delay {max min} {
        if {$delay ni $checks} { lappend values -; continue }
        if {$kind eq "flat"} {
            set value [flat_pin_slack $object $delay]
        } else {
            set value [slack_of $object $delay]
        }
        lappend values [expr {$value eq "" ? "-" : [format %.2f $value]}]
    }
    puts $handle "[list [get_full_name $object]] $values"
}
close $handle
file rename -force $::env(FIGURES).partial $::env(FIGURES)
puts "note $check: [llength $objects] pins and ports"
