# Holds a placed level to its floorplan and scan targets and to the flow's settings.
# openroad -exit scripts/check_floorplan.tcl, with LEVEL set; ODB and PINS may
# name another database or pin file.

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set flow_dir $root/flow
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/flow"}]
set out $build/$level
source $flow_dir/kit.tcl
source $flow_dir/$level.tcl
source $flow_dir/pins.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$out/3_place.odb"}]
set pin_file [expr {[info exists ::env(PINS)] ? $::env(PINS) : "$flow_dir/pins/$level.pins"}]

set results {}
proc result {name problems detail} {
    global results
    if {[llength $problems]} {
        puts "FAIL $name: [join [lrange $problems 0 9] "\n    "]"
        if {[llength $problems] > 10} { puts "    and [expr {[llength $problems] - 10}] more" }
        lappend results 0
    } else {
        puts "PASS $name: $detail"
        lappend results 1
    }
}
# A problem that stops the check itself is a failure too.
proc fail {message} {
    puts "FAIL check_floorplan: $message"
    exit 1
}

foreach file [list $odb $pin_file $root/signoff/$level.limits.toml] {
    if {![file exists $file]} { fail "missing $file" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach block_name $hard_blocks { read_lef $build/$block_name/$block_name.lef }
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
set cell_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cell_insts $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
set problems {}
if {$utilization < $low || $utilization > $high} {
    lappend problems [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}
result utilization $problems [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

# macro count by master
set problems {}
set counts [dict create]
foreach inst $macro_insts { dict incr counts [[$inst getMaster] getName] }
dict for {master expected} $macro_counts {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $expected} { lappend problems "$expected of $master expected, $found placed" }
}
dict for {master found} $counts {
    if {![dict exists $macro_counts $master]} { lappend problems "$found of $master, which the floorplan does not plan" }
}
result macro_count $problems "[llength $macro_insts] macros: $counts"

# macro orientation, by the pattern rules of the level's floorplan
proc find_by_pattern {pattern} {
    set glob [string map {[ \\[ ] \\] ? \\?} $pattern]
    set found {}
    foreach inst $::macro_insts {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}
set expected_orientation {}
if {[info exists macro_pairs]} {
    foreach pair $macro_pairs {
        lappend expected_orientation [lindex $pair 0] MY [lindex $pair 1] R0
    }
}
foreach rule {block_stack macro_column} {
    if {[info exists $rule]} {
        foreach pattern [set $rule] { lappend expected_orientation $pattern R0 }
    }
}
set problems {}
foreach {pattern orientation} $expected_orientation {
    set found [find_by_pattern $pattern]
    if {[llength $found] != 1} {
        lappend problems "pattern $pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orientation} {
        lappend problems "[$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is not fixed"
    }
}
result macro_orientation $problems "[expr {[llength $expected_orientation] / 2}] macros as planned"

# keep-outs: no cell within a macro's halo
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macro_insts {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cell_insts {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
            lappend problems "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}
result keep_outs $problems "no cell within $macro_halo um of a macro"

# pins: edge, layer and order as the pin file gives them
set problems {}
set edges [dict create west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set checked 0
foreach group [read_pin_file $pin_file] {
    lassign [lindex $group 0] edge span
    set layer [dict get $pin_layers $edge]
    set previous ""
    foreach name [lindex $group 1] {
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend problems "$name is not placed"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set pin_layer [[$box getTechLayer] getName]
        if {$pin_layer ne $layer} { lappend problems "$name is on $pin_layer, not $layer" }
        set touches [switch $edge {
            west  { expr {[$box xMin] == [dict get $edges west]} }
            east  { expr {[$box xMax] == [dict get $edges east]} }
            south { expr {[$box yMin] == [dict get $edges south]} }
            north { expr {[$box yMax] == [dict get $edges north]} }
        }]
        if {!$touches} { lappend problems "$name is not on the $edge edge" }
        set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$span ne ""} {
            lassign $span low high
            if {[um $along] < $low || [um $along] > $high} { lappend problems "$name lies outside its span" }
        }
        # north to south on west and east, west to east on north and south
        if {$previous ne ""} {
            set in_order [expr {$edge in {west east} ? $along < $previous : $along > $previous}]
            if {!$in_order} { lappend problems "$name is out of the file's order" }
        }
        set previous $along
        incr checked
    }
}
result pins $problems "$checked pins on their edges and layers, in order"

# scan: every flop that has a scan twin is a scan flop unless it is exempt, every scan enable and
# clock gate test pin on scan_en, and the chains where the level has them
set problems {}
set scan_net [[$block findBTerm scan_en] getNet]
# scan_en reaches the flops through the buffer tree that repair builds
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        if {$net eq $::scan_net} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
# Chains traced from each scan_out back to its scan_in: through buffers, each
# flop's SI and each lock-up latch's D. Every scan flop on exactly one chain,
# lengths within one flop, no chain ending on a synchronizer's first stage,
# and a lock-up latch wherever the clock root changes along a chain.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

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

proc check_chains {scan_flops} {
    global block scan_chains chain_summary
    set problems {}
    set lengths {}
    set on_chains 0
    set first [expr {[info exists ::scan_first_port] ? $::scan_first_port : 0}]
    for {set chain $first} {$chain < $first + $scan_chains} {incr chain} {
        set out_name "scan_out\[$chain\]"
        set bterm [$block findBTerm $out_name]
        if {$bterm eq "NULL"} { lappend problems "no port $out_name"; continue }
        set net [$bterm getNet]
        set flops {}
        set latch_since_flop 0
        set previous_root ""
        set start ""
        set seen [dict create]
        while {$start eq ""} {
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "INPUT"} { set start [$port getName] }
                }
                if {$start eq ""} { set start "an undriven net [$net getName]" }
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} { set start "a loop at [$inst getName]"; break }
            dict set seen [$inst getName] 1
            if {[regexp {^SDF[HL]} $master]} {
                set root [clock_root $inst]
                if {$previous_root ne "" && $root ne $previous_root && !$latch_since_flop} {
                    lappend problems "$out_name: [$inst getName] on $root shifts into a flop on $previous_root without a lock-up latch"
                }
                if {![llength $flops]} {
                    foreach pattern $::synchronizer_first_stages {
                        if {[string match $pattern [$inst getName]]} {
                            lappend problems "$out_name ends on synchronizer first stage [$inst getName]"
                        }
                    }
                }
                lappend flops $inst
                set previous_root $root
                set latch_since_flop 0
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^D[HL]Lx} $master]} {
                set latch_since_flop 1
                set net [[$inst findITerm D] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                set start "$master [$inst getName]"
                break
            }
            if {$net eq "NULL"} { set start "an open input of [$inst getName]"; break }
        }
        if {$start ne "scan_in\[$chain\]"} { lappend problems "$out_name starts at $start, not at scan_in\[$chain\]" }
        lappend lengths [llength $flops]
        incr on_chains [llength $flops]
    }
    set chain_summary "[join $lengths {, }] flops"
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend problems "chains are unbalanced: $chain_summary"
    }
    if {$on_chains != $scan_flops} { lappend problems "$on_chains of $scan_flops scan flops are on the chains" }
    return $problems
}

set scan_flops 0
set plain {}
foreach inst $cell_insts {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $name]} {
        set exempt 0
        foreach pattern [expr {[info exists scan_exempt] ? $scan_exempt : {}}] {
            if {[string match $pattern [$inst getName]]} { set exempt 1 }
        }
        if {!$exempt} { lappend plain [$inst getName] }
    }
    if {[regexp {^SDF[HL]} $name] || [regexp {^ICG} $name]} {
        if {[regexp {^SDF} $name]} { incr scan_flops }
        set enable [$inst findITerm SE]
        if {![from_scan_enable [$enable getNet]]} { lappend problems "[$inst getName]/SE is not on scan_en" }
    }
}
foreach name $plain { lappend problems "$name is a plain flop" }
if {[info exists scan_chains]} {
    lappend problems {*}[check_chains $scan_flops]
    set chains "$scan_chains chains, $chain_summary"
} else {
    set stitched 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr stitched }
        }
    }
    if {$stitched} { lappend problems "$stitched scan outputs come from flops, but $level plans no chains" }
    set chains "chains are not stitched"
}
result scan $problems "$scan_flops scan flops, all on scan_en; $chains"

# routing layers: the flow's settings and the grid against the locked limits
set problems {}
set limits [open $root/signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer]} { fail "no top_layer in the limits" }
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} { fail "no top_supply_layer in the limits" }
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
if {$max_layer ne $top_layer} { lappend problems "the flow routes up to $max_layer, the limit is $top_layer" }
dict for {edge layer} $pin_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend problems "$edge pins on $layer, above $top_layer" }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
                lappend problems "[$net getName] has a strap on [$layer getName], above $top_supply_layer"
                break
            }
        }
    }
}
result routing_layers $problems "signals up to $max_layer, supply up to $top_supply_layer"

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} { exit 1 }
