# SLVT share of standard cells per level and over the design, each lane instance counted
set root [file dirname [file dirname [file normalize [info script]]]]
set limit_pct 25.0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {message} {
    puts "FAIL vt-share: $message"
    exit 1
}

set database [dict get {place 3_place.odb final 6_final.odb} [setting STAGE final]]
set levels [list \
    cpe_lane [setting LANE_ODB $root/build/flow/cpe_lane/$database] \
    cpe_top [setting TOP_ODB $root/build/flow/cpe_top/$database]]

# Logic cells only: taps, fillers and decaps are left out.
set counts [dict create]
foreach {level path} $levels {
    if {![file exists $path]} { stop "no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells 0
    set slvt 0
    set lanes 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "cpe_lane"} { incr lanes }
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {$cells == 0} { stop "$path holds no standard cell" }
    dict set counts $level [list $cells $slvt $lanes]
}

lassign [dict get $counts cpe_lane] lane_cells lane_slvt
lassign [dict get $counts cpe_top] top_cells top_slvt lanes
if {$lanes != 8} { stop "the top places $lanes lanes, not 8" }
set design_cells [expr {$top_cells + $lanes * $lane_cells}]
set design_slvt [expr {$top_slvt + $lanes * $lane_slvt}]

set misses {}
puts "| level | cells | SLVT cells | SLVT share |"
foreach {name cells slvt} [list cpe_lane $lane_cells $lane_slvt cpe_top $top_cells $top_slvt \
        "design (top and $lanes lanes)" $design_cells $design_slvt] {
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "| %s | %d | %d | %.1f%% |" $name $cells $slvt $share]
    if {$share > $limit_pct} { lappend misses [format "%s %.1f%%" $name $share] }
}
set share [format %.1f [expr {100.0 * $design_slvt / $design_cells}]]
if {[llength $misses]} {
    puts "FAIL vt-share: SLVT above $limit_pct% of cells in [join $misses {, }]"
    exit 1
}
puts "PASS vt-share: SLVT $share% of the design's cells (at most $limit_pct%), every level within the limit"
