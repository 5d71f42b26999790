# Clock trees, then setup and hold repair on propagated clocks
source [file join [file dirname [info script]] common.tcl]
open_stage $out/3_place.odb
read_constraints func
set_parasitics_model
# The platform estimates clock wires at M2's resistance; the trunks run on M5.
set_wire_rc -clock -layer M5
apply_dont_use

set block [ord::get_db_block]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# mean lower-left corner of the instances of a list of pins
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Each clock mux goes beside its functional clock pin, and every clock gate
# beside the mux that feeds it, so that each unit's tree starts at the root
# and no trunk runs ahead of a gate.
proc clock_source_port {inst} {
    set net [[$inst findITerm $::clock_root_input] getNet]
    foreach bterm [$net getBTerms] { return $bterm }
    fail "[$inst getName]/$::clock_root_input is not on a port"
}
proc root_of_gate {inst} {
    for {set depth 0} {$depth < 10} {incr depth} {
        set driver [driver_iterm [[$inst findITerm CLK] getNet]]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}
proc place_beside_port {inst} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[clock_source_port $inst] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts "cts: [$inst getName] beside [[clock_source_port $inst] getName]"

    # the select inverter goes along, or it drives the mux across the lane
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_iterm [$iterm getNet]]
        if {$driver ne "" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            [$driver getInst] setLocation $x $y
        }
    }
    return [list $x $y]
}
# The lane builds a tree below each gate and below one free-running buffer,
# all fed straight from the clock mux (gate_heads); the top lets the builder
# balance its gates.
set gate_heads [expr {[info exists clock_gate_heads] && $clock_gate_heads}]
set nested_gates {}
set clock_muxes [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $clock_mux_instances]
foreach name $clock_muxes { place_beside_port [$block findInst $name] }
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set feeder [root_of_gate $inst]
    if {$feeder eq "" || ![string match $clock_mux_instances [$feeder getName]]} {
        fail "clock gate [$inst getName] is not fed by a clock mux"
    }
    # the RTL's ICGx1 drives a tree's root wire too slowly
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]

    # A gate behind another gate goes to the middle of its own registers, and
    # is fed from inside the first gate's tree once that is built.
    set clock_driver [[driver_iterm [[$inst findITerm CLK] getNet]] getInst]
    if {$gate_heads && [string match ICG* [[$clock_driver getMaster] getName]]} {
        lappend nested_gates $inst
        set sinks {}
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink getInst] ne $inst} { lappend sinks $sink }
        }
        $inst setLocation {*}[centre_of $sinks]
        puts "cts: [$inst getName] among its [llength $sinks] registers"
        continue
    }
    $inst setLocation {*}[$feeder getLocation]
    puts "cts: [$inst getName] beside [$feeder getName]"
}
detailed_placement

# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of their registers. Their clock pins are taken off before the tree,
# and after it each goes on the leaf net, among its own registers' leaves,
# whose buffer is nearest.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $memory_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set registers {}
        foreach sink [[$iterm getNet] getITerms] {
            set sink_inst [$sink getInst]
            set sink_master [$sink_inst getMaster]
            if {![$sink_master isBlock] && [$sink_master isSequential] && ![string match ICG* [$sink_master getName]]
                && [[$sink getMTerm] getName] eq "CLK"} {
                lappend registers $sink_inst
            }
        }
        if {![llength $registers]} { fail "[$inst getName]/$pin shares its clock net with no register" }
        lappend memory_clocks $iterm $registers
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree"

# Flops that take their clock straight from a clock mux's output, ahead of
# the tree, on a buffer of their own. The capture flops sit beside the
# receive pins and must see rx_fwd_clk early, while the builder would delay
# them to match the gated FIFO branch. The transmit launch flops would see
# core_clk's falling edge 88 ps later than its rising edge at SS through the
# ten stages of the tree, which skews tx_fwd_clk against its data pins,
# since the clock's rising edge comes from the falling edge, and derating
# the uncommon edges of the tree costs as much again.
proc take_off_tree {patterns what} {
    set pins {}
    set root ""
    foreach inst [[ord::get_db_block] getInsts] {
        set match 0
        foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set match 1 } }
        if {!$match || ![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq "" || ![string match $::clock_mux_instances [[$driver getInst] getName]]} {
            fail "$what flop [$inst getName] is not clocked straight from a clock mux"
        }
        if {$root ne "" && $root ne $driver} { fail "$what flops on two clock roots" }
        set root $driver
        lappend pins $iterm
        $iterm disconnect
    }
    puts "cts: [llength $pins] $what flops taken off the tree"
    return [list $root $pins]
}
proc hang_on_buffer {root pins master name} {
    if {![llength $pins]} return
    set block [ord::get_db_block]
    lassign [centre_of $pins] x y

    # A clock mux is too weak for a long wire: on the transmit branch, 80 um
    # to the buffer took its edge from 30 to 111 ps, and every register of
    # the tree with it. Far from the mux, the wire gets a feed buffer.
    set source [$root getNet]
    set mux_location [[$root getInst] getLocation]
    set distance [expr {(abs($x - [lindex $mux_location 0]) + abs($y - [lindex $mux_location 1])) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 20} {
        set feed [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_feed]
        # the net is named apart from the instance: sign-off's extraction
        # and the final netlist stop on a net that has a cell's name
        set source [odb::dbNet_create $block ${name}_feed_net]
        $source setSigType CLOCK
        [$feed findITerm A] connect [$root getNet]
        [$feed findITerm Y] connect $source
        $feed setLocation {*}$mux_location
        $feed setPlacementStatus PLACED
    }
    puts "cts: $name buffer [format %.1f $distance] um from its clock mux[expr {$distance > 20 ? ", with a feed buffer" : ""}]"

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
# The launch flops hang on a buffer of their own beside them, fed like
# the nearest leaf buffer of the free-running tree, so that they are clocked
# among the registers and the pins' edges move with the whole tree.
proc hang_on_leaf {pins name {levels_up 0} {reference {}}} {
    set block [ord::get_db_block]
    if {![llength $reference]} { set reference $pins }
    lassign [centre_of $reference] x y
    set nearest ""
    set best Inf
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*clknet_free_* [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} { fail "no leaf buffer of a free-running tree for $name" }
    set source [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
        set source [[[[driver_iterm $source] getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation {*}[centre_of $pins]
    $buffer setPlacementStatus PLACED
    puts "cts: $name fed $levels_up levels above [$nearest getName], [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
}
set early_branches {}
if {[info exists capture_flops]} {
    lappend early_branches capture_clock [take_off_tree $capture_flops capture]
}
if {[info exists launch_flops]} {
    lappend early_branches launch_clock [take_off_tree $launch_flops launch]
}

# scan_clk reaches both roots through the clock muxes, which hold it off by
# case analysis. Left defined, it takes both trees, and the builder finds no
# arrival to balance them by.
delete_clock [get_clocks scan_clk]

# a level with hardened blocks takes their clock pins off the builder's tree
if {[llength $hard_blocks]} { source $flow_dir/cts_blocks.tcl; prepare_block_clocks }

if {$gate_heads} {
    # Every gate and one buffer for the free-running registers sit on the
    # mux's output, and each gets a tree of its own. The builder would
    # otherwise pad the free branch to the deepest gated one, every cycle.
    set tree_nets {}
    foreach name $clock_muxes {
        set mux [$block findInst $name]
        set trunk [[$mux findITerm Y] getNet]
        set free {}
        foreach sink [$trunk getITerms] {
            if {[$sink getInst] eq $mux} continue
            if {[string match ICG* [[[$sink getInst] getMaster] getName]]} continue
            lappend free $sink
        }
        if {![llength $free]} continue
        set tag [string map {\\ {} . _ [ _ ] _ / _} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_free_$tag]
        set net [odb::dbNet_create $block clknet_free_$tag]
        $net setSigType CLOCK
        foreach sink $free {
            $sink disconnect
            $sink connect $net
        }
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        lappend tree_nets $net
        puts "cts: [llength $free] free-running registers of $name on [$net getName]"
    }

    # the builder finds no net whose name has escaped brackets
    set index 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {[regexp {[\\\[\]]} [$net getName]]} {
            $net rename clknet_gated_$index
            incr index
        }
        lappend tree_nets $net
    }

    estimate_parasitics -placement
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -repair_clock_nets -clk_nets [lmap net $tree_nets {$net getName}]
} else {
    estimate_parasitics -placement
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -balance_levels -repair_clock_nets
}

# A copy of a clock gate can come out of the builder driving part of the
# gate's registers on a net with no tree: in the top of ebe82e3,
# clone_1_u_staging_clock_gate.u_icg, a cell of no placed database, drove
# 542 registers straight, with a slew of 1.3 ns at SS, and put them 500 ps
# behind the others. A second
# call of the builder on that net stopped (CTS-0065), so a gate net with
# more than 64 sinks gets a two-level tree here: the sinks are cut in halves
# along the longer side of their box until at most 24 are left, each group
# gets a buffer at its centre, and those buffers are grouped by 8 the same
# way under buffers of their own.
proc bisect_pins {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set places {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend places [list [$box xMin] [$box yMin] $iterm]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $places]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap place [lrange $sorted 0 [expr {$half - 1}]] {lindex $place 2}]
    set second [lmap place [lrange $sorted $half end] {lindex $place 2}]
    return [concat [bisect_pins $first $limit] [bisect_pins $second $limit]]
}
# one buffer ahead of each group of the net's pins; returns their inputs
proc buffer_groups {net iterms limit master prefix} {
    set inputs {}
    set index 0
    foreach group [bisect_pins $iterms $limit] {
        set name ${prefix}_$index
        incr index
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[centre_of $group]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}
set bare_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 65} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend sinks $iterm }
    }
    set tag bare_[incr bare_gates]
    set leaves [buffer_groups $net $sinks 24 BUFx8_ASAP7_75t_L clkbuf_${tag}_leaf]
    set branches [buffer_groups $net $leaves 8 $clock_root_buffer clkbuf_${tag}_branch]
    puts "cts: [$inst getName] drove [llength $sinks] sinks with no tree; [llength $leaves] leaf and [llength $branches] branch buffers added"
}

# The builder moves each clock mux to the middle of its tree, so that the
# port then drives a long wire into the mux's slow input (about 80 ps each
# for the wire and the mux on core_clk). The mux goes back beside its port,
# and a root buffer beside it drives the trunk.
foreach name $clock_muxes {
    set inst [$block findInst $name]
    set location [place_beside_port $inst]
    set trunk [[$inst findITerm Y] getNet]
    set name [string map {\\ {} . _ [ _ ] _ / _} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root_$name]
    set net [odb::dbNet_create $block clknet_root_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] disconnect
    [$inst findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# A gate inside another gate's tree is fed as many levels above that
# tree's leaves as its own tree is deep, so that its registers fall among
# the first gate's.
proc buffer_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL"} continue
        set depth [expr {max($depth, 1 + [buffer_depth $below])}]
    }
    return $depth
}
foreach inst $nested_gates {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set levels [buffer_depth [[$inst findITerm GCLK] getNet]]
    set climbed 0
    while {$climbed < $levels} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        incr climbed
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "cts: [$inst getName] fed $climbed levels up, from [$net getName]"
}

foreach {iterm registers} $memory_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best Inf
    foreach register $registers {
        set leaf [[$register findITerm CLK] getNet]
        set driver [driver_iterm $leaf]
        if {$driver eq ""} continue
        # After the tree a clone of a clock gate can drive registers with no
        # buffer between (u_staging_clock_gate in the top of ebe82e3); such
        # a leaf has no buffer input to feed the memory's buffer from.
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set leaf_box [[$driver getInst] getBBox]
        set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    if {$nearest eq ""} { fail "no leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

    # A memory clock pin weighs as much as a dozen flops, so it gets a
    # buffer of its own beside it, driven from the leaf buffer's input net and
    # so at the leaves' level of the tree.
    set leaf_buffer [[driver_iterm $nearest] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # In the lane the pin's own buffer and its wire to the macro's edge come
    # out about 25 ps after the leaves, so the buffer is fed one level higher.
    set upper [driver_iterm $parent]
    if {$gate_heads && $upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set parent [[[$upper getInst] findITerm A] getNet]
    }
    set name [string map {\\ {} . _ [ _ ] _ / _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set core [$block getCoreArea]
    $buffer setLocation [expr {max($x - 2 * [[$buffer getMaster] getWidth], [$core xMin])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
}
foreach {name branch} $early_branches {
    lassign $branch mux_output pins
    if {$gate_heads && $name eq "launch_clock"} {
        # The forwarded clock's two flops get a buffer of their own beside the
        # data's, fed from the same net. Lightly loaded, it clocks them about
        # 25 ps ahead of the data flops, which centres the window: on one
        # buffer the derate on the clock's uncommon edges through the deeper
        # tree took the output hold at SS to -2.4 ps, with +45.7 ps of setup.
        set clock_pins {}
        set data_pins {}
        foreach iterm $pins {
            if {[string match $forwarded_clock_flops [[$iterm getInst] getName]]} {
                lappend clock_pins $iterm
            } else {
                lappend data_pins $iterm
            }
        }
        hang_on_leaf $data_pins launch_clock
        hang_on_leaf $clock_pins forwarded_clock 0 $data_pins
        continue
    }
    hang_on_buffer $mux_output $pins $capture_clock_buffer $name
}
if {[llength $hard_blocks]} { connect_block_clocks }
global_connect
detailed_placement

write_db $out/4_1_tree.odb

# propagated clocks from here on
set ::clock_tree_built 1
read_constraints func
update_parasitics

# A gated tree that comes out early gets delay buffers right behind its
# gate, where they run only while the gate is open, rather than the other
# trees being padded to it.
if {$gate_heads} {
    proc gate_registers {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} { lappend pins {*}[gate_registers $below] }
            } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            }
        }
        return $pins
    }

    report_checks -path_delay max -group_path_count 1 > /dev/null
    set gate_means {}
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set values {}
        foreach pin [gate_registers [[$inst findITerm GCLK] getNet]] {
            set value [clock_arrival $pin core_clk]
            if {$value ne ""} { lappend values $value }
        }
        if {![llength $values]} continue
        lappend gate_means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend arrivals {*}$values
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts "cts: gated registers clocked [format %.1f $target] ps after the edge on average"
    foreach {inst mean} $gate_means {
        set count [expr {int(round(($target - $mean) / $gate_delay_step_ps))}]
        if {$count < 1} continue
        set gclk [$inst findITerm GCLK]
        set subtree [$gclk getNet]
        set name [$subtree getName]
        set source [odb::dbNet_create $block ${name}_gate]
        $source setSigType CLOCK
        $gclk disconnect
        $gclk connect $source
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_delay_$i]
            if {$i == $count - 1} {
                set next $subtree
            } else {
                set next [odb::dbNet_create $block ${name}_delay_net_$i]
                $next setSigType CLOCK
            }
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $next
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set source $next
        }
        puts "cts: [$inst getName] at [format %.1f $mean] ps, $count delay buffers behind it"
    }
    global_connect
    detailed_placement
    read_constraints func
    update_parasitics
}

# tree figures before repair
tee -file $out/reports/cts_clocks.rpt -quiet {report_clock_skew -digits 1}
tee -file $out/reports/cts_clocks.rpt -append -quiet {report_clock_latency -digits 1}

# With two corners loaded, a forwarded clock's latency mixes them (slow data
# against a fast edge), and hold repair strings buffers on the transmit pins.
# The output stage's cells and the nets they drive are kept out of repair and
# judged one corner at a time; the paths into its flops are repaired as usual.
set transmit_items [transmit_stage_items]
foreach item $transmit_items { $item setDoNotTouch 1 }
exclude_transmit_ports

repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
update_parasitics
allow_hold_cells
# func-state hold first, with the shift paths closed, as in eco.tcl: the
# scan chain heads fed from scan_in are timed only here
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
open_shift_paths
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
close_shift_paths
detailed_placement
update_parasitics
include_transmit_ports
foreach item $transmit_items { $item setDoNotTouch 0 }
global_connect

# the transmit pins' arrivals, which must match
tee -file $out/reports/cts_transmit.rpt -quiet [list report_checks -to [get_ports [concat {*}[dict values $forwarded_clocks]]] \
    -group_path_count 40 -format end -digits 1]
tee -file $out/reports/cts_transmit.rpt -append -quiet [list report_clock_latency -clock [get_clocks [dict keys $forwarded_clocks]] -digits 1]

set ::chains_stitched 1
source $flow_dir/checks.tcl
set problems [check_stage cts]
if {[llength $problems]} {
    write_db $out/4_cts.failed.odb
    fail "cts checks:\n[join $problems \n]"
}
write_db $out/4_cts.odb
write_verilog $out/4_cts.v
