# Floorplan: die, rows, tracks, macros by query, pins from the pin file
source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing_views
read_verilog $out/1_synth.v
link_design $level

# die and core
set die [list 0 0 {*}$die_size]
set core [list $core_margin $core_margin \
    [expr {[lindex $die_size 0] - $core_margin}] [expr {[lindex $die_size 1] - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {double([$core_box xMin]) / $dbu}]
set core_ly [expr {double([$core_box yMin]) / $dbu}]
set core_ux [expr {double([$core_box xMax]) / $dbu}]
set core_uy [expr {double([$core_box yMax]) / $dbu}]

# The one block instance whose name matches the pattern, in which only * is special.
proc find_macro {pattern} {
    set glob [string map {[ \\[ ] \\] ? \\?} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $glob [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro's pins must lie on the routing grid, or the detailed router finds
# no access to some of them (DRT-0418, then DRT-0255). The pins are on M4 at
# one vertical edge, so the origin moves to put each pin's centre on an M4
# track and its outer edge on a grid that holds both an M3 and an M5 track.
set pin_x_grid 0.144
set pin_y_grid 0.048
set pin_y_track 0.012
proc place_fixed {inst x y orientation {x_direction up} {y_direction up}} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set pin [$mterm getBBox]; break }
    }
    if {$pin eq ""} { fail "[$master getName] has no signal pin" }
    set pin_x0 [expr {double([$pin xMin]) / $dbu}]
    set pin_x1 [expr {double([$pin xMax]) / $dbu}]
    set pin_y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
    set edge [expr {$orientation eq "MY" ? $width - $pin_x1 : $pin_x0}]
    set x [snap_toward [expr {$x + $edge}] $::pin_x_grid $x_direction]
    set x [expr {$x - $edge}]
    set y [expr {[snap_toward [expr {$y + $pin_y - $::pin_y_track}] $::pin_y_grid $y_direction] - $pin_y + $::pin_y_track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
proc snap_toward {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

# Memories: facing pairs along the south edge (lane)
if {[info exists macro_pairs]} {
    set pair_widths {}
    foreach pair $macro_pairs {
        lassign $pair west east gap
        if {$gap eq ""} { set gap $pair_gap }
        set width [expr {[lindex [macro_size [find_macro $west]] 0] + $gap \
            + [lindex [macro_size [find_macro $east]] 0]}]
        lappend pair_widths $width
    }
    set span [expr {$core_ux - $core_lx - [lindex $row_reserve 0] - [lindex $row_reserve 1]}]
    set spacing [expr {($span - [tcl::mathop::+ {*}$pair_widths]) / ([llength $macro_pairs] - 1)}]
    if {$spacing < 2 * $macro_halo} { fail "macro pairs do not fit the core width" }
    set x [expr {$core_lx + [lindex $row_reserve 0]}]
    foreach pair $macro_pairs width $pair_widths {
        lassign $pair west east
        # the west member is mirrored so that its pins face the shared gap
        set west_inst [find_macro $west]
        set east_inst [find_macro $east]
        set west_x $x
        set east_x [expr {$x + $width - [lindex [macro_size $east_inst] 0]}]
        place_fixed $west_inst $west_x $core_ly MY
        place_fixed $east_inst $east_x $core_ly R0
        set x [expr {$x + $width + $spacing}]
    }
}

# Hardened blocks stacked on the west edge, the first one north (top)
if {[info exists block_stack]} {
    set y $core_uy
    foreach pattern $block_stack {
        set inst [find_macro $pattern]
        set height [lindex [macro_size $inst] 1]
        set y [expr {$y - $height}]
        place_fixed $inst $core_lx $y R0 up down
        set y [expr {$y - $block_channel}]
    }

    # The channels carry wires, not logic: keep the placer out of them, and
    # leave them to buffers that repair and legalisation put there.
    set blocks [lsort -real -index 1 [lmap pattern $block_stack {
        set box [[find_macro $pattern] getBBox]
        list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }]]
    foreach lower [lrange $blocks 0 end-1] upper [lrange $blocks 1 end] {
        create_blockage -region [list $core_lx [lindex $lower 2] [lindex $lower 0] [lindex $upper 1]] -soft
    }
}

# Memories in a column on the east edge, pins facing west (top)
if {[info exists macro_column]} {
    set heights {}
    foreach pattern $macro_column { lappend heights [lindex [macro_size [find_macro $pattern]] 1] }
    # Each macro snaps down to the pin grid by up to one step, which the
    # spacing leaves room for; the last one went below the core without it.
    set spacing [expr {($core_uy - $core_ly - [tcl::mathop::+ {*}$heights] - [llength $macro_column] * $pin_y_grid) \
        / ([llength $macro_column] - 1)}]
    if {$spacing < 2 * $macro_halo} { fail "the macro column does not fit the core height" }
    set y $core_uy
    foreach pattern $macro_column height $heights {
        set inst [find_macro $pattern]
        set width [lindex [macro_size $inst] 0]
        set y [expr {$y - $height}]
        place_fixed $inst [expr {$core_ux - $width}] $y R0 down down
        set y [expr {$y - $spacing}]
    }
}

# Every block instance must have been placed by one of the rules above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] has no place in the floorplan"
    }
}

source $flow_dir/pins.tcl
place_pins_from_file $flow_dir/pins/$level.pins

write_db $out/2_1_floorplan.odb
