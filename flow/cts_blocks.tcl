# Clock trees of a level with hardened blocks: the blocks' clock pins on a
# tree of their own, balanced against the level's registers by the blocks'
# own insertion

# A clock gate that feeds only registers goes back among them, so that the
# builder's trunk ends at the gate and its tree stays local; many gates at
# the root would each start a trunk across the whole band. A gate that feeds
# other gates stays at the root. The blocks' clock pins come off the
# builder's tree, which delays them to the latency of a register tree.
proc prepare_block_clocks {} {
    global block block_clock_pins root_gates
    set gates {}
    set root_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set feeds_gates 0
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[string match ICG* [[[$sink getInst] getMaster] getName]] && [$sink isInputSignal]} { set feeds_gates 1 }
        }
        if {$feeds_gates} {
            lappend root_gates $inst
            continue
        }
        lappend gates $inst
    }
    foreach inst $gates {
        set x 0
        set y 0
        set count 0
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            lassign [[$sink getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
        if {$count} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
    }
    detailed_placement
    puts "cts: [llength $gates] clock gates among their registers, the others at the root"

    set block_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::hard_blocks} continue
        set iterm [$inst findITerm $::block_clock_pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            fail "[$inst getName]/$::block_clock_pin is not on a clock port"
        }
        lappend block_clock_pins $iterm
        set ::block_clock_port [lindex [$net getBTerms] 0]
        $iterm disconnect
    }
    if {![llength $block_clock_pins]} { fail "no instance of $::hard_blocks" }
    puts "cts: [llength $block_clock_pins] block clock pins taken off the tree"
}

# A block's insertion from its clock pin to its registers at SS: the middle
# of the rising clock tree paths of its slow view, or else the mean arrival on
# its clock tree database, measured in a session of its own
proc block_insertion {master} {
    global build out
    set view [hard_block_lib $master ss]
    set handle [open $view]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$::block_clock_pin\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start >= 0
        && [regexp {timing_type : min_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)[",]} $pin_text -> earliest]
        && [regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)[",]} $pin_text -> latest]} {
        return [list [expr {($earliest + $latest) / 2}] "clock tree paths of $view, $earliest to $latest ps"]
    }
    set database $build/$master/4_cts.odb
    if {![file exists $database]} { fail "$master: no clock tree path in $view and no $database" }
    set log $out/reports/cts_${master}_insertion.log
    if {[catch {exec env LEVEL=$master OUT=$out/$master BUILD=$out CORNER=ss BLOCK_ODB=$database \
            openroad -no_init -no_splash -exit $::flow_dir/block_insertion.tcl > $log 2>@1}]} {
        fail "$master: the insertion measurement stopped, see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {insertion \S+ ss: \d+ clock pins, mean ([0-9.]+)} $text -> insertion]} {
        fail "$master: no insertion in $log"
    }
    return [list $insertion "mean arrival at the registers of $database"]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# One half of the stack under a buffer at its middle, just east of the pins
# and clear of the blocks' halo
proc block_tree_branch {sinks driver_net} {
    global block
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [sink_location $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set number [incr ::block_tree_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::block_clock_buffer] block_clock_buffer_$number]
    set net [odb::dbNet_create $block block_clock_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set offset [expr {int(2 * $::macro_halo * [$block getDbUnitsPerMicron])}]
    $buffer setLocation [expr {$x / [llength $sinks] + $offset}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    if {[llength $sinks] <= 2} {
        foreach sink $sinks { $sink connect $net }
        return $buffer
    }
    set sinks [lsort -command {apply {{a b} {expr {[lindex [sink_location $a] 1] - [lindex [sink_location $b] 1]}}}} $sinks]
    set half [expr {[llength $sinks] / 2}]
    block_tree_branch [lrange $sinks 0 [expr {$half - 1}]] $net
    block_tree_branch [lrange $sinks $half end] $net
    return $buffer
}

proc sink_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A delay chain grows by clock buffers beside the pin, on its root side.
proc delay_pin {iterm count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::block_delay_buffers]
        insert_buffer -buffer_cell $::block_delay_buffer -net [get_nets [[$iterm getNet] getName]] \
            -load_pins [sta_pin $iterm] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name block_clock_delay_$number -net_name block_clock_delay_$number
    }
}

# The builder's balancing overshoots: on the top it left the registers at
# 720 to 940 ps at SS, where the slowest branch alone takes 750. It builds the
# tree under a gate that feeds other gates behind that gate's leaf of the tree
# above. Such gates go straight onto their mux's output, the builder's delay
# buffers come out, and the branches are balanced again below.
proc undo_builder_delays {mux_net} {
    global block root_gates
    foreach inst $root_gates {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $mux_net
    }
    set bypassed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr bypassed
    }
    set idle 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr idle
            set found 1
        }
    }
    puts "cts: [llength $root_gates] clock gates onto their mux, $bypassed delay buffers and $idle idle buffers taken out"
}

# The clock sinks below a net, through buffers: registers and memories, or
# clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            # the builder's dummy loads drive nothing
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend sinks {*}[clock_sinks $output] }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_gate {iterm} { return [string match ICG* [[[$iterm getInst] getMaster] getName]] }

# A driver's branch: the pins ahead of which a delay moves only its own
# registers, those registers, and the gates that it drives
proc clock_branch {net} {
    set register_roots {}
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_gate $iterm]} {
            lappend gates [$iterm getInst]
            continue
        }
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend register_roots $iterm
            lappend registers $iterm
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set sinks [clock_sinks $output]
        set below_gates [lmap sink $sinks {if {[is_gate $sink]} {set sink} else continue}]
        if {![llength $below_gates]} {
            lappend register_roots $iterm
            lappend registers {*}$sinks
        } else {
            lassign [clock_branch $output] roots below gates_below
            lappend register_roots {*}$roots
            lappend registers {*}$below
            lappend gates {*}$gates_below
        }
    }
    return [list $register_roots $registers $gates]
}

# Each driver, the mux and every gate, gets delays ahead of its registers and
# ahead of each gate it drives, so that the mean arrival of every register
# group meets that of the latest group. The latest group takes none.
proc balance_register_tree {mux_net} {
    global out
    set drivers [list mux $mux_net]
    set order {mux}
    set index 0
    while {$index < [llength $order]} {
        set name [lindex $order $index]
        lassign [clock_branch [dict get $drivers $name]] roots registers gates
        dict set branches $name [list $roots [lmap iterm $registers {sta_pin $iterm}] $gates]
        foreach gate $gates {
            dict set drivers [$gate getName] [[$gate findITerm GCLK] getNet]
            lappend order [$gate getName]
        }
        incr index
    }

    # each driver's own group and the latest group at or below it
    set means {}
    foreach name $order {
        set pins [lindex [dict get $branches $name] 1]
        dict set means $name [expr {[llength $pins] ? [mean_arrival $pins] : -Inf}]
    }
    set latest {}
    foreach name [lreverse $order] {
        set value [dict get $means $name]
        foreach gate [lindex [dict get $branches $name] 2] {
            set value [expr {max($value, [dict get $latest [$gate getName]])}]
        }
        dict set latest $name $value
    }
    set target [dict get $latest mux]

    # one buffer on the group furthest from the target gives the step
    set furthest ""
    foreach name $order {
        set roots [lindex [dict get $branches $name] 0]
        if {![llength $roots]} continue
        if {$furthest eq "" || [dict get $means $name] < [dict get $means $furthest]} { set furthest $name }
    }
    lassign [dict get $branches $furthest] roots pins
    foreach root $roots { delay_pin $root 1 }
    detailed_placement
    update_parasitics
    set step [expr {[mean_arrival $pins] - [dict get $means $furthest]}]
    if {$step < 1.0} { fail "a delay buffer adds [format %.1f $step] ps" }
    dict set placed $furthest 1

    # top down, each gate's shift carried to the drivers below it
    set shifts [dict create mux 0.0]
    set buffers 0
    foreach name $order {
        lassign [dict get $branches $name] roots pins gates
        set shift [dict get $shifts $name]
        foreach gate $gates {
            set count [expr {max(0, int(round(($target - [dict get $latest [$gate getName]] - $shift) / $step)))}]
            delay_pin [$gate findITerm CLK] $count
            incr buffers $count
            dict set shifts [$gate getName] [expr {$shift + $count * $step}]
        }
        if {![llength $roots]} continue
        set count [expr {max(0, int(round(($target - [dict get $means $name] - $shift) / $step)))}]
        if {[dict exists $placed $name]} { incr count -1 }
        foreach root $roots { delay_pin $root $count }
        incr buffers [expr {$count * [llength $roots]}]
    }
    detailed_placement
    update_parasitics

    set worst 0.0
    foreach name $order {
        set pins [lindex [dict get $branches $name] 1]
        if {![llength $pins]} continue
        set worst [expr {max($worst, abs([mean_arrival $pins] - $target))}]
    }
    set report [open $out/reports/cts_register_tree.rpt w]
    set line [format "register tree: %d groups under %d gates, target %.1f ps at SS, %d delay buffers of %.1f ps, groups within %.1f ps of the target" \
        [llength [lsearch -all -not $order mux]] [expr {[llength $order] - 1}] $target $buffers $step $worst]
    puts $report $line
    foreach name $order {
        set pins [lindex [dict get $branches $name] 1]
        if {![llength $pins]} continue
        puts $report [format "%-70s %5d registers, %.1f ps natural, %.1f ps now" $name [llength $pins] [dict get $means $name] [mean_arrival $pins]]
    }
    close $report
    puts "cts: $line"
    return $step
}

# The blocks' clock pins get a binary tree of their own from the clock port.
# Then the early side, the register tree's root or the blocks' tree, is
# delayed until the mean register arrival meets the mean arrival at the
# blocks' pins plus their insertion.
# scan_clk reaches the clock muxes' scan inputs and the blocks' scan_clk pins
# from one port buffer, across the whole stack of blocks: on the top's global
# route that single net had a slew of 1,808 ps at the core_clk mux
# (runs/top_cts_2.rst). Its pins get a tree of block clock buffers, built as
# the blocks' core_clk tree is.
proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc scan_clock_tree {} {
    global block
    set port [$block findBTerm scan_clk]
    if {$port eq "NULL"} { fail "no scan_clk port" }
    set net [$port getNet]
    set loads [input_iterms $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [input_iterms $net]
    }
    if {[llength $loads] <= 2} {
        puts "cts: scan_clk reaches [llength $loads] pins, no tree"
        return
    }
    foreach iterm $loads { $iterm disconnect }
    set before $::block_tree_buffers
    set root [block_tree_branch $loads $net]
    puts "cts: scan_clk: [llength $loads] pins on a tree of [expr {$::block_tree_buffers - $before}] buffers"

    # The port sits on the die's edge, far from the tree's middle: a single
    # wire of 320 um from the port buffer gave the root a slew of 483 ps at
    # SS. Repeaters every 80 um, placed from the root back toward the port,
    # split it.
    set dbu [$block getDbUnitsPerMicron]
    set driver [driver_iterm $net]
    lassign [[$driver getInst] getLocation] port_x port_y
    lassign [$root getLocation] root_x root_y
    set length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($dbu)}]
    set repeaters [expr {int(ceil($length / 80.0)) - 1}]
    set load [$root findITerm A]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {($root_x + $fraction * ($port_x - $root_x)) / double($dbu)}]
        set y [expr {($root_y + $fraction * ($port_y - $root_y)) / double($dbu)}]
        insert_buffer -buffer_cell $::block_clock_buffer -net [get_nets [[$load getNet] getName]] \
            -load_pins [sta_pin $load] -location [list $x $y] \
            -buffer_name scan_clock_repeater -net_name scan_clock_repeater
        set load [[[driver_iterm [$load getNet]] getInst] findITerm A]
    }
    puts "cts: scan_clk: [format %.0f $length] um from the port buffer to the tree, $repeaters repeaters"
}

proc connect_block_clocks {} {
    global block block_clock_pins block_clock_port out
    set port_net [$block_clock_port getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend roots $iterm }
    }
    if {[llength $roots] != 1} { fail "[$block_clock_port getName] reaches [llength $roots] tree roots, not one" }
    set register_root [lindex $roots 0]
    set mux_net ""
    foreach iterm [[$register_root getInst] getITerms] {
        if {[$iterm isOutputSignal]} { set mux_net [$iterm getNet] }
    }

    # The root gates hang on the root buffer's output, not on the mux, whose
    # AO22x2 took 120 to 135 ps at SS to drive their wires.
    set trunk_net $mux_net
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    undo_builder_delays $trunk_net
    set ::block_tree_buffers 0
    set ::block_delay_buffers 0
    set tree_root [block_tree_branch $block_clock_pins $port_net]
    puts "cts: [llength $block_clock_pins] block clock pins on a tree of $::block_tree_buffers buffers"
    scan_clock_tree
    global_connect
    detailed_placement

    set ::clock_tree_built 1
    read_constraints func
    update_parasitics
    set step [balance_register_tree $mux_net]

    set clock ""
    foreach candidate [all_clocks] {
        foreach source [get_property $candidate sources] {
            if {[get_full_name $source] eq [$block_clock_port getName]} { set clock $candidate }
        }
    }
    set masters [lsort -unique [lmap iterm $block_clock_pins {[[$iterm getInst] getMaster] getName}]]
    if {[llength $masters] != 1} { fail "blocks of several masters ($masters) on one clock" }
    lassign [block_insertion [lindex $masters 0]] insertion source
    set block_pins [lmap iterm $block_clock_pins {sta_pin $iterm}]
    set registers {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat $::hard_blocks $::macros]} {
            lappend registers $pin
        }
    }

    set report [open $out/reports/cts_blocks.rpt w]
    set line [format "%s insertion %.1f ps at SS, from the %s" [lindex $masters 0] $insertion $source]
    puts $report $line
    puts "cts: $line"
    set early ""
    for {set round 0} {$round < 3} {incr round} {
        set blocks_mean [mean_arrival $block_pins]
        set registers_mean [mean_arrival $registers]
        set offset [expr {$registers_mean - $blocks_mean - $insertion}]
        set arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
        set line [format "round %d: block pins %.1f ps, registers %.1f ps (%.1f to %.1f), registers %+.1f ps from the blocks' registers" \
            $round $blocks_mean $registers_mean [lindex $arrivals 0] [lindex $arrivals end] $offset]
        puts $report $line
        puts "cts: $line"
        if {$early eq ""} {
            set late_registers [expr {$offset > 0}]
            set early [expr {$late_registers ? [$tree_root findITerm A] : $register_root}]
        } elseif {($offset > 0) != $late_registers} {
            break
        }
        set count [expr {int(round(abs($offset) / $step))}]
        if {$count == 0} break
        delay_pin $early $count
        detailed_placement
        update_parasitics
    }
    puts $report [format "delay buffers: %d of %s, %.1f ps each, ahead of %s" $::block_delay_buffers \
        $::block_delay_buffer $step [expr {$late_registers ? "the blocks' tree" : "the register tree"}]]
    balance_shift_trees [$register_root getInst] $registers $step $report
    close $report

    # The nets from the blocks' transmit pins to the port buffers stay out of
    # repair, as the rest of the transmit path does, since the pins are judged
    # one corner at a time. The forwarded clocks' own ports are taken here by
    # their clock's source.
    dict for {clock data_ports} $::forwarded_clocks {
        foreach port [concat [get_ports $data_ports] [get_property [get_clocks $clock] sources]] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            $net setDoNotTouch 1
            set driver [driver_iterm $net]
            if {$driver eq ""} continue
            [$driver getInst] setDoNotTouch 1
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }
}

# In test mode scan_clk passes every clock mux, so the registers of the
# other muxes' trees (reg_clk) and those of core_clk's tree share one clock.
# The reg_clk tree is some 1 ns shorter, and the paths from its registers
# into the core registers missed hold by up to 1.2 ns at 1,576 endpoints,
# which hold repair did not finish. Each other tree is delayed ahead of its
# root buffer to the core registers' mean arrival on scan_clk.
proc balance_shift_trees {core_mux core_registers step report} {
    global block
    set ports [get_ports test_mode]
    foreach name $::clock_muxes {
        set mux [$block findInst $name]
        if {$mux eq $core_mux} continue
        set root ""
        foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
        }
        if {$root eq ""} { fail "$name has no root buffer" }
        set registers [lmap iterm [clock_sinks [[$root findITerm Y] getNet]] {
            if {[is_gate $iterm]} continue
            sta_pin $iterm
        }]
        if {![llength $registers]} continue
        set_case_analysis 1 $ports
        set offset [expr {[mean_arrival $core_registers] - [mean_arrival $registers]}]
        set count [expr {max(0, int(round($offset / $step)))}]
        set line [format "scan_clk: %s tree %.1f ps ahead of the core registers, %d delay buffers" $name $offset $count]
        puts $report $line
        puts "cts: $line"
        # The delay goes on the mux's scan_clk input, so that the
        # functional reg_clk tree and the register port's input delays,
        # which count from its registers' arrival, stay as they were: delayed
        # ahead of the root buffer, it put the reg_rst_n bound 102.1 ps short
        # (runs/top_route_2.rst).
        delay_pin [$mux findITerm $::clock_scan_input] $count
        detailed_placement
        update_parasitics
        set line [format "scan_clk: %s tree %+.1f ps from the core registers after them" $name \
            [expr {[mean_arrival $registers] - [mean_arrival $core_registers]}]]
        puts $report $line
        puts "cts: $line"
        set_case_analysis 0 $ports
    }
}
