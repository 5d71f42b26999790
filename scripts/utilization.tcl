# Utilization of each level and the channels between the lanes in the top
set root [file dirname [file dirname [file normalize [info script]]]]
set starting_pct 54.0
set channel_limit_um 12.0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {message} {
    puts "FAIL utilization: $message"
    exit 1
}

set database [dict get {place 3_place.odb final 6_final.odb} [setting STAGE final]]
set levels [list \
    cpe_lane [setting LANE_ODB $root/build/flow/cpe_lane/$database] \
    cpe_top [setting TOP_ODB $root/build/flow/cpe_top/$database]]

# Cells, taps and macros over the core; fillers and decaps left out
set figures {}
foreach {level path} $levels {
    if {![file exists $path]} { stop "no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set used 0.0
    set lanes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master getName] eq "cpe_lane"} {
            set box [$inst getBBox]
            lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$core_area <= 0} { stop "$path has no core area" }
    lappend figures [format "%s %.1f%%" $level [expr {100.0 * $used / $core_area}]]
    if {$level eq "cpe_top"} { set top_lanes $lanes }
}

# Channels: the gap between each pair of neighbouring lanes, across the
# axis along which they are stacked
if {[llength $top_lanes] != 8} { stop "the top places [llength $top_lanes] lanes, not 8" }
set stacked [lsort -real -decreasing -index 2 $top_lanes]
set channels {}
set misses {}
foreach upper [lrange $stacked 0 end-1] lower [lrange $stacked 1 end] {
    lassign $upper upper_name upper_x0 upper_y0 upper_x1 upper_y1
    lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
    if {$lower_x1 <= $upper_x0 || $upper_x1 <= $lower_x0} {
        stop "$upper_name and $lower_name are not stacked one above the other"
    }
    set gap [expr {double($upper_y0 - $lower_y1) / $units}]
    lappend channels [format %.2f $gap]
    if {$gap > $channel_limit_um || $gap < 0} {
        lappend misses [format "%s to %s %.2f um" $upper_name $lower_name $gap]
    }
}

set summary "utilization [join $figures {, }] (the floorplan starts at $starting_pct%), channels between lanes [join $channels {, }] um"
if {[llength $misses]} {
    puts "FAIL utilization: $summary; above $channel_limit_um um or overlapping: [join $misses {, }]"
    exit 1
}
puts "PASS utilization: $summary (at most $channel_limit_um um)"
