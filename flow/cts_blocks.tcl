# Clock trees of a level with hardened blocks: one trunk from the clock mux
# to the blocks' clock pins, with the level's own registers on its branches

# Trunk wires are repeated every trunk_repeat_um, the free-running tree is
# cut at its first level with trunk_free_heads buffers, and a lane's share of
# the top has a buffer for every trunk_cluster sinks.
set trunk_repeat_um 170
set trunk_free_heads 24
set trunk_cluster 8

# Before the builder runs, the blocks' clock pins come off the clock, every
# gate that feeds only registers goes among them, and the root gates' enable
# flops go beside their gates. The builder then makes one tree for the
# free-running registers and one below each gate, which connect_block_clocks
# hangs on the trunk.
proc prepare_block_clocks {} {
    global block block_clock_pins block_clock_port root_gates unit_gates core_mux root_gate_enable_pins
    # The blocks' clock pins hang on the output of the clock mux
    set core_mux ""
    set block_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::hard_blocks} continue
        set iterm [$inst findITerm $::block_clock_pin]
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach name $::clock_muxes {
                set mux [$block findInst $name]
                if {[[$mux findITerm Y] getNet] eq $net} { set driver $mux }
            }
        }
        if {$driver eq "" || ($core_mux ne "" && $driver ne $core_mux)} {
            fail "[$inst getName]/$::block_clock_pin is not on the output of one clock mux"
        }
        set core_mux $driver
        lappend block_clock_pins $iterm
        $iterm disconnect
    }
    if {![llength $block_clock_pins]} { fail "no instance of $::hard_blocks" }
    puts "cts: [llength $block_clock_pins] block clock pins taken off the clock"

    set root_net [[$core_mux findITerm $::clock_root_input] getNet]
    if {[llength [$root_net getBTerms]] != 1} { fail "[$core_mux getName]/$::clock_root_input is not on a clock port" }
    set block_clock_port [lindex [$root_net getBTerms] 0]
    set core_net [[$core_mux findITerm Y] getNet]

    set root_gates {}
    set unit_gates {}
    foreach sink [$core_net getITerms] {
        if {![$sink isInputSignal] || ![is_gate $sink]} continue
        set inst [$sink getInst]
        set feeds_gates 0
        foreach below [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$below isInputSignal] && [is_gate $below]} { set feeds_gates 1 }
        }
        if {$feeds_gates} {
            lappend root_gates $inst
        } else {
            lappend unit_gates $inst
        }
    }
    foreach inst $unit_gates {
        set sinks [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
        if {[llength $sinks]} { $inst setLocation {*}[centre_of $sinks] }
    }

    # The enable flops are clocked at the root, as their gates are, so that
    # an enable path spans only the root's own branch. They stay on the clock
    # until the builder is done, since the memories' buffers are hung by
    # their registers' leaves.
    set root_gate_enable_pins {}
    foreach inst [$block getInsts] {
        set match 0
        foreach pattern $::root_gate_enables { if {[string match $pattern [$inst getName]]} { set match 1 } }
        if {!$match || ![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $core_net} { fail "enable flop [$inst getName] is not clocked from [$core_mux getName]" }
        lappend root_gate_enable_pins $iterm
        $inst setLocation {*}[[lindex $root_gates 0] getLocation]
    }
    if {[llength $root_gate_enable_pins] != [llength $::root_gate_enables]} {
        fail "[llength $root_gate_enable_pins] root gate enable flops found for [llength $::root_gate_enables] names"
    }
    detailed_placement
    puts "cts: [llength $root_gates] root gates, [llength $unit_gates] gates among their registers, [llength $root_gate_enable_pins] enable flops beside the root gates"
}

# A block's insertion from its clock pin to its registers: the mean arrival
# on its routed database, or else its clock tree database, measured in a
# session of its own for each corner. The view gives only the earliest and
# latest clock tree paths, whose middle lay 15 ps above the mean at SS and
# 22 ps at FF on the lane of 078d702.
proc block_insertion {master corner} {
    global build out
    set database $build/$master/6_final.odb
    if {![file exists $database]} { set database $build/$master/4_cts.odb }
    if {![file exists $database]} { fail "$master: no database to measure its insertion" }
    set log $out/reports/cts_${master}_insertion_$corner.log
    if {[catch {exec env LEVEL=$master OUT=$out/$master BUILD=$out CORNER=$corner BLOCK_ODB=$database THREADS=1 \
            openroad -no_init -no_splash -exit $::flow_dir/block_insertion.tcl > $log 2>@1}]} {
        fail "$master: the insertion measurement stopped, see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {insertion \S+ \S+: (\d+) clock pins, mean ([0-9.]+), earliest ([0-9.]+), latest ([0-9.]+)} $text -> count mean earliest latest]} {
        fail "$master: no insertion in $log"
    }
    return [list $mean $earliest $latest "$count clock pins of $database"]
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
    # A branch of the stack's first split runs about 150 um; with two on one
    # driver, the routed wires gave the branch buffer's input 539.9 ps of
    # slew at SS against the limit of 320 (runs/top_signoff_3.rst), so each
    # branch gets repeaters every 80 um or less, as many on both halves, so
    # that their pins stay level.
    set children {}
    set count 0
    foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
        set child [block_tree_branch $part $net]
        lappend children $child
        set length [distance_um [$buffer getLocation] [$child getLocation]]
        set count [expr {max($count, int(ceil($length / 80.0)) - 1)}]
    }
    foreach child $children { repeat_input $child [$buffer getLocation] 80.0 $count }
    return $buffer
}

proc sink_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer ahead of one load pin, made in the database. insert_buffer
# -load_pins on a net with one load ignores -net, and the parasitics that it
# left were refused by the next estimate (EST-0104).
proc buffer_load {master iterm location name} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign $location x y
    lassign [place_clock_buffer $master ${name}_[incr ::buffer_load_count] [$iterm getNet] [expr {$x * $dbu}] [expr {$y * $dbu}]] buffer net
    $iterm disconnect
    $iterm connect $net
}

# A delay chain grows by clock buffers beside the pin, on its root side.
proc delay_pin {iterm count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::block_delay_buffers]
        buffer_load $::block_delay_buffer $iterm [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            block_clock_delay_$number
    }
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

# A clock buffer placed by the script, and the net that it drives
proc place_clock_buffer {master name driver_net x y} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

proc distance_um {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}]
}

# A wire of the trunk longer than trunk_repeat_um gets repeaters at equal
# steps, so that no trunk buffer drives more than that. Every branch of one
# level has the same length and so the same repeaters.
proc trunk_wire {driver_net from to} {
    set length [distance_um $from $to]
    set repeaters [expr {int(ceil($length / $::trunk_repeat_um)) - 1}]
    lassign $from x0 y0
    lassign $to x1 y1
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        lassign [place_clock_buffer $::block_clock_buffer clock_trunk_[incr ::trunk_buffers] $driver_net \
            [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] buffer driver_net
    }
    return $driver_net
}

# One node of the trunk at the middle of its blocks' pins, just east of them
# and clear of the blocks' halo, then each half of the stack below it. A node
# of two pins drives them and one tap buffer beside it for the top's
# registers near those blocks, so that every node of a level carries the
# same load. Returns each pin with its tap's net.
proc trunk_branch {pins driver_net from} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [sink_location $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set offset [expr {int(2 * $::macro_halo * [$::block getDbUnitsPerMicron])}]
    set here [list [expr {$x / [llength $pins] + $offset}] [expr {$y / [llength $pins]}]]
    set driver_net [trunk_wire $driver_net $from $here]
    lassign [place_clock_buffer $::block_clock_buffer clock_trunk_[incr ::trunk_buffers] $driver_net {*}$here] buffer net
    if {[llength $pins] <= 2} {
        lassign [place_clock_buffer $::block_clock_buffer clock_tap_[incr ::trunk_buffers] $net {*}$here] tap tap_net
        set leaves {}
        foreach pin $pins {
            $pin connect $net
            lappend leaves $pin $tap_net
        }
        return $leaves
    }
    set pins [lsort -command {apply {{a b} {expr {[lindex [sink_location $a] 1] - [lindex [sink_location $b] 1]}}}} $pins]
    set half [expr {[llength $pins] / 2}]
    return [concat [trunk_branch [lrange $pins 0 [expr {$half - 1}]] $net $here] \
        [trunk_branch [lrange $pins $half end] $net $here]]
}

# The builder's tree of the free-running registers is cut at the first level
# that has at least trunk_free_heads buffers. The buffers above it come out,
# and those at the cut, with any register or memory buffer hung above it,
# become heads that join the trunk where they lie.
proc free_tree_heads {root} {
    set levels [list [list [[$root findITerm Y] getNet]]]
    set upper [list $root]
    set heads {}
    while {1} {
        set below {}
        set candidates {}
        foreach net [lindex $levels end] {
            foreach iterm [input_iterms $net] {
                set inst [$iterm getInst]
                set buffer [string match BUF* [[$inst getMaster] getName]]
                if {$buffer && [string match clkbuf_memory_* [$inst getName]]} {
                    lappend heads $iterm
                } elseif {$buffer && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend candidates $iterm
                } elseif {$buffer} {
                    # the builder's dummy loads drive nothing
                    lappend upper $inst
                } else {
                    lappend heads $iterm
                }
            }
        }
        if {[llength $candidates] >= $::trunk_free_heads || ![llength $candidates]} {
            return [list [concat $heads $candidates] $upper]
        }
        foreach iterm $candidates {
            lappend upper [$iterm getInst]
            lappend below [[[$iterm getInst] findITerm Y] getNet]
        }
        lappend levels $below
    }
}

# The lane whose middle is nearest to a point
proc nearest_lane {location lanes} {
    lassign $location x y
    set best ""
    set nearest ""
    foreach {lane centre} $lanes {
        set distance [expr {abs($y - $centre)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $lane
        }
    }
    return $nearest
}

# A lane's share of the top: a head buffer at the middle of its sinks, and
# below it one buffer for every trunk_cluster sinks, taken in order of height
proc slab_tree {lane sinks driver_net} {
    lassign [centre_of $sinks] x y
    lassign [place_clock_buffer $::block_clock_buffer clock_slab_$lane $driver_net $x $y] head net
    set sinks [lsort -command {apply {{a b} {expr {[lindex [sink_location $a] 1] - [lindex [sink_location $b] 1]}}}} $sinks]
    set clusters [expr {int(ceil(double([llength $sinks]) / $::trunk_cluster))}]
    set size [expr {int(ceil(double([llength $sinks]) / $clusters))}]
    for {set index 0} {$index < $clusters} {incr index} {
        set members [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        if {![llength $members]} continue
        foreach sink $members { $sink disconnect }
        lassign [place_clock_buffer $::block_clock_buffer clock_slab_${lane}_$index $net {*}[centre_of $members]] buffer cluster_net
        foreach sink $members { $sink connect $cluster_net }
    }
    return $head
}

# A delay chain of root buffers right behind a driver's output, at the
# driver, where a gate's chain runs only while the gate is open
proc delay_behind {output count name} {
    global block
    set subtree [$output getNet]
    set source [odb::dbNet_create $block ${name}_balance]
    $source setSigType CLOCK
    $output disconnect
    $output connect $source
    lassign [[$output getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        if {$index == $count - 1} {
            set next $subtree
        } else {
            set next [odb::dbNet_create $block ${name}_balance_$index]
            $next setSigType CLOCK
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] ${name}_balance_buffer_$index]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $next
    }
    incr ::balance_buffers $count
}

# A delay chain of root buffers ahead of a pin, laid from a point toward it
proc delay_ahead {iterm count from name} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign [sink_location $iterm] x1 y1
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        buffer_load $::clock_root_buffer $iterm \
            [list [expr {($x0 + $fraction * ($x1 - $x0)) / $dbu}] [expr {($y0 + $fraction * ($y1 - $y0)) / $dbu}]] ${name}_$index
    }
    incr ::balance_buffers $count
}

# registers below a net through buffers, not through gates or the memories'
# own buffers, which are balanced apart
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $iterm] || [string match clkbuf_memory_* [$inst getName]]} continue
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pins {*}[register_pins $output] }
        } else {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

# The buffers at the first level below a net that has at least a number of
# them, or at its last level
proc tree_heads {net minimum} {
    set level [list $net]
    set heads {}
    while {[llength $level]} {
        set buffers {}
        foreach net $level {
            foreach iterm [input_iterms $net] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_memory_* [$inst getName]]} continue
                if {[[$inst findITerm Y] getNet] eq "NULL"} continue
                lappend buffers $inst
            }
        }
        if {![llength $buffers]} { return $heads }
        set heads $buffers
        if {[llength $buffers] >= $minimum} { return $heads }
        set level [lmap inst $buffers {[$inst findITerm Y] getNet}]
    }
    return $heads
}

# A group's registers to the target: an early group gets delays behind its
# gate or buffer, or ahead of a lone register; a late one is fed from higher
# up its path, no higher than its lane's tap, where that brings it closer.
proc balance_group {input output pins target step} {
    if {![llength $pins]} { return none }
    set error [expr {$target - [mean_arrival $pins]}]
    set count [expr {int(round($error / $step))}]
    if {$count > 0} {
        if {$output ne ""} {
            delay_behind $output $count clock_balance_[incr ::balance_groups]
        } else {
            delay_ahead $input $count [[$input getInst] getLocation] clock_balance_[incr ::balance_groups]
        }
        return padded
    }
    if {$count == 0} { return none }
    set arrival [pin_arrival $input]
    set best ""
    set best_error [expr {abs($error) - $step / 4}]
    set net [$input getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {[string match clock_tap_* [$inst getName]] || [string match clock_trunk_* [$inst getName]]} break
        set above [$inst findITerm A]
        set shift [expr {[pin_arrival $above] - $arrival}]
        set net [$above getNet]
        if {abs($error - $shift) < $best_error} {
            set best $net
            set best_error [expr {abs($error - $shift)}]
        }
    }
    if {$best eq ""} { return late }
    $input disconnect
    $input connect $best
    return moved
}

proc pin_arrival {iterm} { return [get_property [sta_pin $iterm] arrival_max_rise] }

# Latest rising arrival of a clock at a pin at one corner, in ps; the paths'
# tags name their corner
proc corner_arrival {pin clock corner} {
    set latest ""
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock" [$path tag]]} continue
        set value [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    $paths finish
    if {$latest eq ""} { fail "no $clock arrival at [get_full_name $pin] at $corner" }
    return $latest
}

proc arrival_range {pins clock corner} {
    set values [lsort -real [lmap pin $pins {corner_arrival $pin $clock $corner}]]
    return [list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# scan_clk reaches the clock muxes' scan inputs and the blocks' scan_clk pins
# from one port buffer, across the whole stack of blocks: on the top's global
# route that single net had a slew of 1,808 ps at the core_clk mux
# (runs/top_cts_2.rst). Its pins get a binary tree of block clock buffers.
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
    set driver [driver_iterm $net]
    lassign [repeat_input $root [[$driver getInst] getLocation] 80.0] length repeaters
    puts "cts: scan_clk: [format %.0f $length] um from the port buffer to the tree, $repeaters repeaters"
}

# Repeaters every step_um on the wire into a buffer's input, or the number
# given, at equal steps from the buffer back toward the given location of
# its driver; returns the length in um and the number of repeaters.
proc repeat_input {buffer from step_um {repeaters ""}} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign $from driver_x driver_y
    lassign [$buffer getLocation] x0 y0
    set length [expr {(abs($x0 - $driver_x) + abs($y0 - $driver_y)) / double($dbu)}]
    if {$repeaters eq ""} { set repeaters [expr {int(ceil($length / $step_um)) - 1}] }
    set load [$buffer findITerm A]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {($x0 + $fraction * ($driver_x - $x0)) / double($dbu)}]
        set y [expr {($y0 + $fraction * ($driver_y - $y0)) / double($dbu)}]
        buffer_load $::block_clock_buffer $load [list $x $y] scan_clock_repeater
        set load [[[driver_iterm [$load getNet]] getInst] findITerm A]
    }
    return [list $length $repeaters]
}


# The trunk: the root buffer beside the mux drives the root gates, their
# enable flops' buffer and the trunk. The trunk runs west to the blocks' pins
# and splits north and south, once per level, down to a node between each
# pair of pins. Each node's tap feeds the two lanes' shares of
# the top, the gates and the heads of the free-running tree that lie nearest
# each lane, through a delay chain that brings their registers to the mean
# arrival of the blocks' registers.
proc connect_block_clocks {} {
    global block block_clock_pins block_clock_port root_gates unit_gates core_mux root_gate_enable_pins out
    set ::trunk_buffers 0
    set ::balance_buffers 0
    set ::balance_groups 0

    set root_buffer ""
    foreach iterm [input_iterms [[$core_mux findITerm Y] getNet]] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set root_buffer [$iterm getInst] }
    }
    if {$root_buffer eq ""} { fail "[$core_mux getName] has no root buffer" }
    set core_net [[$root_buffer findITerm Y] getNet]
    set root_location [$root_buffer getLocation]
    # the root buffer drives the trunk's first branches too
    $root_buffer swapMaster [[ord::get_db] findMaster $::block_clock_buffer]

    # the root's own branch
    lassign [place_clock_buffer $::clock_root_buffer clock_root_enables $core_net {*}[[lindex $root_gates 0] getLocation]] buffer net
    foreach iterm $root_gate_enable_pins {
        $iterm disconnect
        $iterm connect $net
    }

    # the builder's free-running tree, cut into heads
    set free_root [$block findInst clkbuf_free_[string map {\\ {} . _ [ _ ] _ / _} [$core_mux getName]]]
    if {$free_root eq "NULL"} { fail "no free-running tree below [$core_mux getName]" }
    lassign [free_tree_heads $free_root] heads upper
    foreach iterm $heads { $iterm disconnect }
    foreach inst $upper {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    puts "cts: the free-running tree cut into [llength $heads] heads, [llength $upper] buffers above them taken out"

    # The root buffer drives both halves of the stack, with no node of its
    # own between them, which took about 20 ps off the lane pins at SS. It
    # moves to the stack's middle height, so that both halves are equal.
    set pins [lsort -command {apply {{a b} {expr {[lindex [sink_location $a] 1] - [lindex [sink_location $b] 1]}}}} $block_clock_pins]
    set half [expr {[llength $pins] / 2}]
    set middle [expr {([lindex [sink_location [lindex $pins 0]] 1] + [lindex [sink_location [lindex $pins end]] 1]) / 2}]
    set root_location [list [lindex $root_location 0] $middle]
    $root_buffer setLocation {*}$root_location
    set leaves [concat [trunk_branch [lrange $pins 0 [expr {$half - 1}]] $core_net $root_location] \
        [trunk_branch [lrange $pins $half end] $core_net $root_location]]
    set lanes {}
    foreach {pin net} $leaves {
        set box [[$pin getInst] getBBox]
        lappend lanes [$pin getInst] [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set lane_nets [$pin getInst] $net
    }
    puts "cts: [llength $block_clock_pins] block clock pins on a trunk of $::trunk_buffers buffers"

    # each lane's share of the top
    set gate_clocks [lmap inst $unit_gates {$inst findITerm CLK}]
    foreach iterm $gate_clocks { $iterm disconnect }
    foreach iterm [concat $gate_clocks $heads] {
        dict lappend lane_sinks [nearest_lane [[$iterm getInst] getLocation] $lanes] $iterm
    }
    set slabs {}
    foreach {lane centre} $lanes {
        if {![dict exists $lane_sinks $lane]} continue
        set head [slab_tree [$lane getName] [dict get $lane_sinks $lane] [dict get $lane_nets $lane]]
        lappend slabs $lane $head
    }

    # The builder repeats the wire from the root to its trees, and those
    # repeaters now drive nothing.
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
    puts "cts: $idle idle buffers taken out"

    set ::block_tree_buffers 0
    scan_clock_tree
    global_connect
    detailed_placement

    set ::clock_tree_built 1
    read_constraints func
    update_parasitics

    # the target: the blocks' pins plus their registers' mean insertion
    set masters [lsort -unique [lmap iterm $block_clock_pins {[[$iterm getInst] getMaster] getName}]]
    if {[llength $masters] != 1} { fail "blocks of several masters ($masters) on one clock" }
    set report [open $out/reports/cts_blocks.rpt w]
    foreach corner {ss ff} {
        lassign [block_insertion [lindex $masters 0] $corner] mean earliest latest source
        dict set insertion $corner $mean
        set line [format "%s insertion at %s: mean %.1f ps, %.1f to %.1f, from the %s" [lindex $masters 0] \
            [string toupper $corner] $mean $earliest $latest $source]
        puts $report $line
        puts "cts: $line"
    }
    set lane_pins [lmap iterm $block_clock_pins {sta_pin $iterm}]
    set target [expr {[mean_arrival $lane_pins] + [dict get $insertion ss]}]

    # the groups: each gate's registers, and each head's
    set groups {}
    foreach {lane head} $slabs {
        foreach cluster [input_iterms [[$head findITerm Y] getNet]] {
            foreach iterm [input_iterms [[[$cluster getInst] findITerm Y] getNet]] {
                set inst [$iterm getInst]
                if {[is_gate $iterm]} {
                    lappend groups [list $lane $iterm [$inst findITerm GCLK] [register_pins [[$inst findITerm GCLK] getNet]]]
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend groups [list $lane $iterm [$inst findITerm Y] [register_pins [[$inst findITerm Y] getNet]]]
                } else {
                    lappend groups [list $lane $iterm "" [list [sta_pin $iterm]]]
                }
            }
        }
    }

    # each lane's share to the target by its delay chain
    set line [format "target %.1f ps at SS: block pins %.1f ps plus the blocks' mean insertion" $target [mean_arrival $lane_pins]]
    puts $report $line
    puts "cts: $line"
    set chains {}
    foreach {lane head} $slabs {
        set pins {}
        foreach group $groups {
            if {[lindex $group 0] eq $lane} { lappend pins {*}[lindex $group 3] }
        }
        set mean [mean_arrival $pins]
        set count [expr {max(0, int(round(($target - $mean) / $::gate_delay_step_ps)))}]
        dict set chains $lane [list $mean $count $pins]
        set leaf [driver_iterm [dict get $lane_nets $lane]]
        delay_ahead [$head findITerm A] $count [[$leaf getInst] getLocation] clock_chain_[$lane getName]
    }
    detailed_placement
    update_parasitics
    set steps {}
    dict for {lane chain} $chains {
        lassign $chain before count pins
        set after [mean_arrival $pins]
        if {$count} { lappend steps [expr {($after - $before) / $count}] }
        set line [format "%-10s %5d registers, %6.1f ps, %2d chain buffers, %6.1f ps" [$lane getName] [llength $pins] $before $count $after]
        puts $report $line
        puts "cts: $line"
    }
    set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : $::gate_delay_step_ps}]

    # Then each group to the target, lanes' shares first, then the root
    # gates as a whole and by the branches of their trees, the gates behind
    # them, and the memories.
    set outcomes {}
    foreach group $groups {
        lassign $group lane input output pins
        dict incr outcomes [balance_group $input $output $pins $target $step]
    }
    detailed_placement
    update_parasitics
    foreach inst $root_gates {
        set pins [register_pins [[$inst findITerm GCLK] getNet]]
        set count [expr {int(round(($target - [mean_arrival $pins]) / $step))}]
        if {$count > 0} { delay_behind [$inst findITerm GCLK] $count clock_balance_[incr ::balance_groups] }
    }
    detailed_placement
    update_parasitics
    foreach inst $root_gates {
        foreach head [tree_heads [[$inst findITerm GCLK] getNet] $::trunk_free_heads] {
            set output [$head findITerm Y]
            dict incr outcomes [balance_group [$head findITerm A] $output [register_pins [$output getNet]] $target $step]
        }
    }
    detailed_placement
    update_parasitics
    foreach inst [nested_gates $root_gates] {
        set output [$inst findITerm GCLK]
        dict incr outcomes [balance_group [$inst findITerm CLK] $output [register_pins [$output getNet]] $target $step]
    }
    detailed_placement
    update_parasitics
    set balanced [lmap group $groups {[lindex $group 1] getInst}]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_memory_* [$inst getName]] || $inst in $balanced} continue
        set output [$inst findITerm Y]
        dict incr outcomes [balance_group [$inst findITerm A] $output [lmap iterm [clock_sinks [$output getNet]] {sta_pin $iterm}] $target $step]
    }
    detailed_placement
    update_parasitics

    set registers {}
    foreach pin [all_registers -rise_clock [core_clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::hard_blocks} { lappend registers $pin }
    }
    set clock [get_name [core_clock]]
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set lines [list [format "trunk: %d buffers; groups: %s; %d delay buffers of %.1f ps" \
        $::trunk_buffers [join [lmap {outcome count} $outcomes {set outcome "$count $outcome"}] {, }] $::balance_buffers $step]]
    foreach corner {ss ff} {
        lassign [arrival_range $lane_pins $clock $corner] pin_first pin_last pin_mean
        lassign [arrival_range $registers $clock $corner] first last mean
        set blocks_mean [expr {$pin_mean + [dict get $insertion $corner]}]
        lappend lines [format "%s: block pins %.1f to %.1f ps, blocks' registers mean %.1f; %d registers and memories %.1f to %.1f ps, mean %.1f (%+.1f)" \
            [string toupper $corner] $pin_first $pin_last $blocks_mean [llength $registers] $first $last $mean [expr {$mean - $blocks_mean}]]
    }
    foreach line $lines {
        puts $report $line
        puts "cts: $line"
    }
    balance_shift_trees $core_mux $registers $step $report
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

proc nested_gates {gates} {
    set nested {}
    foreach inst $gates {
        foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
            if {[is_gate $iterm]} { lappend nested [$iterm getInst] }
        }
    }
    return $nested
}

proc core_clock {} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [$::block_clock_port getName]} { return $clock }
        }
    }
    fail "no clock on [$::block_clock_port getName]"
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
