# Clock insertion, skew and per-lane link spreads, flat, one corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set out [setting OUT $root/build/scripts/clock_targets]
file mkdir $out
set picoseconds 1e-12
set limits {core_insertion 600 core_skew 100 rx_insertion 200 rx_spread 60 tx_spread 60}

if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner {SS FF} {
        set log $out/$corner.log
        set status [catch {exec env CORNER=$corner sta -no_init -no_splash -exit [info script] > $log 2>@1}]
        set text [read [set handle [open $log]]][close $handle]
        puts [join [regexp -all -inline -line {^(?:\| |core_clk ).*$} $text] \n]
        set verdict [regexp -inline -line {^(?:PASS|FAIL) clock-targets.*$} $text]
        if {$verdict eq ""} { set verdict "FAIL clock-targets $corner: the session stopped, see $log" }
        puts [lindex $verdict 0]
        if {$status || [string match FAIL* [lindex $verdict 0]]} { lappend failed $corner }
    }
    if {$stage ne "final"} {
        puts "FAIL clock-targets: placed netlists have no clock tree and no parasitics, so the figures above are not the targets' measure"
        exit 1
    }
    if {[llength $failed]} {
        puts "FAIL clock-targets: missed at [join $failed { and }]"
        exit 1
    }
    puts "PASS clock-targets: core_clk, rx_fwd_clk and every lane's link spreads within their limits at SS and FF"
    exit 0
}

set corner $::env(CORNER)
set check "clock-targets $corner"
sta::set_thread_count [setting THREADS 2]
set ::clock_tree_built 1
read_flat_design $check func $corner

proc vertex_of {object} {
    set kind [expr {[sta::object_type $object] eq "Port" ? "port" : "pin"}]
    return [lindex [[sta::get_port_pin_error $kind $object] vertices] 0]
}

# Latest arrival at a pin from one edge of a clock at its source, less that
# edge's time: the insertion of a register's clock pin, or the delay to an
# output from its launching edge. Clock paths only, or data paths only.
proc latest_from_edge {object clock edge kind} {
    set waveform [[get_clocks $clock] waveform]
    set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
    set latest ""
    set vertex [vertex_of $object]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\(clock)?} $tag -> name source clock_path]} continue
            if {$name ne $clock || $source ne $edge} continue
            if {($kind eq "clock") != ($clock_path ne "")} continue
            set value [expr {([$path arrival] - $edge_time) / $::picoseconds}]
            if {$latest eq "" || $value > $latest} { set latest $value }
        }
        $paths finish
    }
    return $latest
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set misses {}
proc judge {name value limit} {
    if {$value > $limit} { lappend ::misses "$name [format %.1f $value] ps (at most $limit)" }
}

# arrivals everywhere before the path iterators below read them
sta::worst_slack_cmd max

# Insertion counts from the clock port, after its driver's delay
proc port_arrival {port clock edge} {
    set value [latest_from_edge [get_ports $port] $clock $edge clock]
    if {$value eq ""} { stop $::check "no $clock arrival at $port" }
    return $value
}

# core_clk insertion at every register, lanes and top together
set insertions [dict create]
foreach edge {^ v} option {-rise_clock -fall_clock} {
    set port [port_arrival core_clk core_clk $edge]
    foreach pin [all_registers $option core_clk -clock_pins] {
        set value [latest_from_edge $pin core_clk $edge clock]
        if {$value eq ""} { stop $check "no core_clk arrival at [get_full_name $pin]" }
        set value [expr {$value - $port}]
        set name [get_full_name $pin]
        set owner [expr {[regexp {^(u_lane_\d+)/} $name -> instance] ? $instance : "top"}]
        dict lappend insertions $owner $value
    }
}
if {![dict exists $insertions top] || [dict size $insertions] != $lanes + 1} {
    stop $check "core_clk reaches registers in only [join [dict keys $insertions] {, }]"
}
set all {}
dict for {owner values} $insertions { lappend all {*}$values }
set core_max [tcl::mathfunc::max {*}$all]
set core_skew [spread $all]
puts [format "core_clk %s: insertion %.1f to %.1f ps, skew %.1f ps over %d registers (top alone %.1f to %.1f ps)" \
    $corner [tcl::mathfunc::min {*}$all] $core_max $core_skew [llength $all] \
    [tcl::mathfunc::min {*}[dict get $insertions top]] [tcl::mathfunc::max {*}[dict get $insertions top]]]
judge "core_clk insertion" $core_max [dict get $limits core_insertion]
judge "core_clk skew" $core_skew [dict get $limits core_skew]

# Receive capture flops by name, one for each of a lane's 19 receive pins.
# Other flops sample those pins too (the write gate's enable flop), so the
# pins alone do not lead to the capture flops.
set capture_pattern u_link_rx.capture_*
set captures [dict create]
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_lane_(\d+)/(.*)$} [get_full_name $pin] -> lane name] && [string match $capture_pattern $name]} {
        dict lappend captures $lane $pin
    }
}
set wrong {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set count [expr {[dict exists $captures $lane] ? [llength [dict get $captures $lane]] : 0}]
    if {$count == 0} {
        lappend wrong "u_lane_$lane has none"
    } elseif {$count != 19} {
        lappend wrong "u_lane_$lane has $count"
    }
}
if {[llength $wrong]} { stop $check "capture flops $capture_pattern: [join $wrong {, }], not 19" }

# Per lane: receive capture flops, transmit pins
puts "| lane at $corner | core_clk insertion ps | core_clk skew ps | rx_fwd_clk insertion ps | capture spread ps | transmit spread ps |"
for {set lane 0} {$lane < $lanes} {incr lane} {
    set rx_clock rx_fwd_clk_$lane
    set rx_ports [list "rx_valid\[$lane\]" "rx_last\[$lane\]" "rx_credit\[$lane\]"]
    set tx_ports [list "tx_valid\[$lane\]" "tx_last\[$lane\]" "tx_credit\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend rx_ports "rx_data\[$bit\]"
        lappend tx_ports "tx_data\[$bit\]"
    }

    # data less clock at each capture flop, both from their pins
    set rx_port [port_arrival "rx_fwd_clk\[$lane\]" $rx_clock ^]
    set rx_insertions {}
    set skews {}
    set sources {}
    foreach clock_pin [dict get $captures $lane] {
        set flop [get_cells -of_objects $clock_pin]
        set flop_name [get_full_name $flop]
        set ends [find_timing_paths -from [get_ports $rx_ports] -to $flop -path_delay max -unique_paths_to_endpoint \
            -group_path_count 10 -endpoint_path_count 2]
        if {[llength $ends] != 1} { stop $check "$flop_name is reached by [llength $ends] paths from the receive pins, not one" }
        set end [lindex $ends 0]
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock eq "" || [get_name $end_clock] ne $rx_clock} { stop $check "$flop_name is not clocked on $rx_clock" }
        lappend sources [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock [latest_from_edge $clock_pin $rx_clock ^ clock]
        if {$clock eq ""} { stop $check "no $rx_clock arrival at $flop_name" }
        set clock [expr {$clock - $rx_port}]
        lappend rx_insertions $clock
        lappend skews [expr {$data - $clock}]
    }
    if {[lsort $sources] ne [lsort $rx_ports]} {
        stop $check "the capture flops of u_lane_$lane take [join [lsort $sources] {, }], not each receive pin once"
    }

    # arrival at the transmit pins from the launching core_clk edge; the
    # forwarded clock's falling edge comes from that edge
    set tx_arrivals {}
    foreach port $tx_ports {
        set value [latest_from_edge [get_ports $port] core_clk ^ data]
        if {$value eq ""} { stop $check "no core_clk arrival at $port" }
        lappend tx_arrivals $value
    }
    set forwarded [latest_from_edge [get_ports "tx_fwd_clk\[$lane\]"] tx_fwd_clk_$lane v clock]
    if {$forwarded eq ""} { stop $check "no tx_fwd_clk_$lane arrival at its port" }
    lappend tx_arrivals $forwarded

    set core_values [dict get $insertions u_lane_$lane]
    set rx_max [tcl::mathfunc::max {*}$rx_insertions]
    puts [format "| %d | %.1f to %.1f | %.1f | %.1f | %.1f | %.1f |" $lane [tcl::mathfunc::min {*}$core_values] \
        [tcl::mathfunc::max {*}$core_values] [spread $core_values] $rx_max [spread $skews] [spread $tx_arrivals]]
    judge "lane $lane rx_fwd_clk insertion" $rx_max [dict get $limits rx_insertion]
    judge "lane $lane capture spread" [spread $skews] [dict get $limits rx_spread]
    judge "lane $lane transmit spread" [spread $tx_arrivals] [dict get $limits tx_spread]
}

if {$flat::annotation_miss ne ""} { lappend misses $flat::annotation_miss }
if {[llength $misses]} {
    puts "FAIL $check: [join $misses {; }]"
    exit 1
}
puts [format "PASS %s: core_clk insertion %.1f ps, skew %.1f ps, every lane within its limits" $check $core_max $core_skew]
