# Scan stitching by location, after placement
source [file join [file dirname [info script]] common.tcl]
open_stage $out/3_1_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists scan_chains]} {
    puts "scan: chains of $level are not stitched"
    write_db $out/3_place.odb
    write_verilog $out/3_place.v
    exit
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock root of a register: the clock mux that its clock pin leads back
# to, through buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match $::clock_root_master $master]} { return [$source getName] }
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
            continue
        }
        set net NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock root, falling-edge flops apart
set rising {}
set falling {}
set roots [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} continue
    set clock_source [clock_root $inst]
    if {$clock_source eq ""} { fail "no clock root found for [$inst getName]" }
    lassign [location $inst] x y
    set record [list $inst $x $y $clock_source]
    if {$edge eq "L"} { lappend falling $record } else { lappend rising $record }
    dict lappend roots $clock_source $record
}
set flop_count [expr {[llength $rising] + [llength $falling]}]
if {$flop_count < $scan_chains} { fail "$flop_count scan flops for $scan_chains chains" }

# The root with the most registers is the main domain. The others go to the
# last chain as a segment each, behind a lock-up latch. The main domain's
# falling-edge flops head the first chain.
set main_root ""
dict for {clock records} $roots {
    if {$main_root eq "" || [llength $records] > [llength [dict get $roots $main_root]]} { set main_root $clock }
}
set minor {}
set main {}
foreach record $rising {
    if {[lindex $record 3] eq $main_root} { lappend main $record } else { lappend minor $record }
}
set main_falling {}
foreach record $falling {
    if {[lindex $record 3] eq $main_root} { lappend main_falling $record } else { lappend minor $record }
}
set falling $main_falling

# chain lengths within one flop of each other
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
}
set last [expr {$scan_chains - 1}]
set main_sizes $sizes
lset main_sizes 0 [expr {[lindex $sizes 0] - [llength $falling]}]
lset main_sizes $last [expr {[lindex $sizes $last] - [llength $minor]}]
foreach size $main_sizes {
    if {$size < 1} { fail "chain sizes $sizes leave no room for the falling-edge or minor-domain flops" }
}

# Serpentine through a band: strips of equal count, the first running west,
# so that an even number of strips ends where it started.
proc serpentine {records strips} {
    set records [lsort -integer -index 2 $records]
    set order {}
    set per_strip [expr {int(ceil(double([llength $records]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $records [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2 == 0} {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -index 1 $part]
        }
    }
    return $order
}

proc nearest_order {records x y} {
    set order {}
    while {[llength $records]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach record $records {
            set distance [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set record [lindex $records $best]
        set records [lreplace $records $best $best]
        lappend order $record
        lassign $record -> x y
    }
    return $order
}

# Bands by height, south to north; the last chain takes the north band,
# which the receive logic shares.
set main [lsort -integer -index 2 $main]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [lindex $main_sizes $chain]
    set band [lrange $main $start [expr {$start + $size - 1}]]
    incr start $size
    set order {}
    if {$chain == 0} { set order [lsort -integer -decreasing -index 1 $falling] }
    if {$chain == $last && [llength $minor]} {
        # odd strips end in the west, near the receive logic
        lappend order {*}[serpentine $band [expr {$scan_strips - 1}]]
        lassign [lindex $order end] -> x y
        # A minor domain's falling-edge flops end its segment, since behind
        # the lock-up latch they would sample as it opens.
        dict for {clock records} $roots {
            if {$clock eq $main_root} continue
            set segment_rising {}
            set segment_falling {}
            foreach record $records {
                if {[string match SDFL* [[[lindex $record 0] getMaster] getName]]} {
                    lappend segment_falling $record
                } else {
                    lappend segment_rising $record
                }
            }
            lappend order lockup {*}[nearest_order $segment_rising $x $y]
            lassign [lindex $order end] -> x y
            if {[llength $segment_falling]} {
                lappend order {*}[nearest_order $segment_falling $x $y]
                lassign [lindex $order end] -> x y
            }
        }
    } else {
        lappend order {*}[serpentine $band $scan_strips]
    }
    lappend chains $order
}

# A chain must not end on a synchronizer's first stage, whose output may
# feed nothing but the second stage and the next scan input.
proc first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
set index 0
foreach order $chains {
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ([lindex $order $end] eq "lockup" || [first_stage [lindex $order $end 0]])} { incr end -1 }
    if {$end <= 0} { fail "chain $index has only synchronizer first stages" }
    if {$end != [llength $order] - 1} {
        set record [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $record
        lset chains $index $order
    }
    incr index
}

proc new_instance {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
    return [list $x $y]
}

# every scan input off its placeholder loop first
foreach order $chains {
    foreach record $order {
        if {$record eq "lockup"} continue
        [[lindex $record 0] findITerm SI] disconnect
    }
}

# A level's chains may start above bit 0 of the scan ports, where the bits
# below belong to its blocks.
if {![info exists scan_first_port]} { set scan_first_port 0 }

set lockups 0
set report [open $out/reports/scan.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set port [expr {$scan_first_port + $chain}]

    # scan_in port buffer
    set in_name "scan_in\[$port\]"
    set in_net [[$block findBTerm $in_name] getNet]
    if {[llength [$in_net getITerms]]} { fail "$in_name already has loads" }
    lassign [port_location $in_name] x y
    set buffer [new_instance $scan_port_buffer scan_in_buffer_$port $x $y]
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block scan_in_${port}_buffered]
    [$buffer findITerm Y] connect $net

    set flops 0
    set previous ""
    foreach record $order {
        if {$record eq "lockup"} {
            # latched on the launching domain's clock, transparent while it is low
            lassign [location $previous] x y
            set latch [new_instance $lockup_cell scan_lockup_$chain $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $net
            incr lockups
            continue
        }
        set inst [lindex $record 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
        incr flops
    }

    # scan_out port buffer in place of the RTL's tie
    set out_name "scan_out\[$port\]"
    set out_net [[$block findBTerm $out_name] getNet]
    set tie [driver_iterm $out_net]
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        if {![string match TIE* [[$tie_inst getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
            fail "$out_name is driven by [$tie_inst getName], not by a tie of its own"
        }
        odb::dbInst_destroy $tie_inst
    }
    lassign [port_location $out_name] x y
    set buffer [new_instance $scan_port_buffer scan_out_buffer_$port $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net

    set line "chain $chain: $in_name to $out_name, $flops flops, ends on [$previous getName]"
    puts $report $line
    puts "scan: $line"
}
puts $report "lock-up latches: $lockups"
puts $report "clock roots: [join [lmap {clock records} $roots {list $clock [llength $records]}] {, }]"
close $report

# legalise the new cells, then buffer the long scan nets
global_connect
detailed_placement
read_constraints func
set_parasitics_model
apply_dont_use
update_parasitics
release_test_ports
repair_design
hold_test_ports
detailed_placement
update_parasitics
global_connect

set ::chains_stitched 1
source $flow_dir/checks.tcl
set problems [check_stage stitch]
if {[llength $problems]} {
    write_db $out/3_place.failed.odb
    fail "stitch checks:\n[join $problems \n]"
}
write_db $out/3_place.odb
write_verilog $out/3_place.v
