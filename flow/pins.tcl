# Pin placement from a pin-order file
#
# Each line names an edge and a port or a bus slice, such as "west rx_data[15:0]".
# Pins of an edge are spread evenly over its span in the order of the file,
# north to south on the west and east edges, west to east on the north and
# south edges. "span EDGE INSTANCE" limits the following pins of that edge to
# the instance's extent along it, and "span EDGE" restores the whole edge.

proc expand_pin_name {block name} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
        set step [expr {$high >= $low ? -1 : 1}]
        set names {}
        for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
        return $names
    }
    if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
    # a whole bus, most significant bit first
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits $bit
        }
    }
    if {![llength $bits]} { fail "pin file names $name, which is no port" }
    set names {}
    foreach bit [lsort -integer -decreasing $bits] { lappend names "$name\[$bit\]" }
    return $names
}

# The file's pins as {{edge span} pins} groups in file order, a span being
# {low high} in um or empty for the whole edge. Every signal port must be
# listed exactly once.
proc read_pin_file {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # groups of pins, each with its edge and span, in file order
    set groups {}
    set spans [dict create west {} east {} north {} south {}]
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "span"} {
            lassign $words - edge instance
            if {![dict exists $spans $edge]} { fail "$path:$number: unknown edge $edge" }
            if {$instance eq ""} {
                dict set spans $edge {}
            } else {
                set inst [$block findInst $instance]
                if {$inst eq "NULL"} { fail "$path:$number: no instance $instance" }
                set box [$inst getBBox]
                if {$edge in {west east}} {
                    dict set spans $edge [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                } else {
                    dict set spans $edge [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
                }
            }
            continue
        }
        if {[llength $words] != 2} { fail "$path:$number: expected an edge and a pin: $line" }
        lassign $words edge name
        if {![dict exists $spans $edge]} { fail "$path:$number: unknown edge $edge" }
        set key [list $edge [dict get $spans $edge]]
        if {[llength $groups] && [lindex $groups end 0] eq $key} {
            lset groups end 1 [concat [lindex $groups end 1] [expand_pin_name $block $name]]
        } else {
            lappend groups [list $key [expand_pin_name $block $name]]
        }
    }
    close $handle

    # every signal port exactly once
    set listed {}
    foreach group $groups {
        foreach name [lindex $group 1] {
            if {[dict exists $listed $name]} { fail "$path: pin $name is listed twice" }
            dict set listed $name 1
        }
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} { fail "$path: port [$bterm getName] is not listed" }
    }

    return $groups
}

proc place_pins_from_file {path} {
    global pin_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_ux [expr {double([$die xMax]) / $dbu}]
    set die_uy [expr {double([$die yMax]) / $dbu}]
    set groups [read_pin_file $path]

    # Groups that share an edge and a span are spread over it together.
    set merged [dict create]
    foreach group $groups {
        dict lappend merged [lindex $group 0] {*}[lindex $group 1]
    }
    dict for {key names} $merged {
        lassign $key edge span
        if {$span eq ""} {
            set span [expr {$edge in {west east} ? [list 0 $die_uy] : [list 0 $die_ux]}]
        }
        lassign $span low high
        set layer [dict get $pin_layers $edge]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
        set width [expr {double([$tech_layer getWidth]) / $dbu}]
        set step [expr {($high - $low) / ([llength $names] + 1)}]
        if {$step < $pitch} { fail "[llength $names] pins do not fit the $edge edge from $low to $high um on $layer" }
        # on-track centres, counted down from the north end or across from the west end
        set offset [dict get {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
        set index 0
        foreach name $names {
            incr index
            if {$edge in {west east}} {
                set along [expr {$high - $index * $step}]
            } else {
                set along [expr {$low + $index * $step}]
            }
            set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
            set length [expr {4 * $width}]
            switch $edge {
                west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width] }
                east  { set location [list [expr {$die_ux - $length / 2}] $along]; set size [list $length $width] }
                south { set location [list $along [expr {$length / 2}]]; set size [list $width $length] }
                north { set location [list $along [expr {$die_uy - $length / 2}]]; set size [list $width $length] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary -placed_status
        }
    }
}
