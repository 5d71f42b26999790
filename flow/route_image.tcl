# Boxes for the global-route picture: cells, memories, pins and every g-cell
# that the router left over capacity, for scripts/placement_image.py
source [file join [file dirname [info script]] common.tcl]
read_physical
set database [expr {[file exists $out/5_1_global_route.odb] ? "$out/5_1_global_route.odb" : "$out/5_1_global_route.failed.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/5_1_global_route.boxes w]
puts $handle "dbu $dbu"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
    }
}

# The router writes no congestion report when nothing overflows, so a
# missing report must come with a zero total in the stage's own table.
set cells 0
set report_path $out/reports/global_route_congestion.rpt
if {[file exists $report_path]} {
    set report [open $report_path]
    foreach line [split [read $report] \n] {
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            puts $handle [format "overflow %d %d %d %d" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
            incr cells
        }
    }
    close $report
} else {
    set log [open $out/logs/5_1_global_route.log]
    set text [read $log]
    close $log
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        fail "no congestion report and no congestion table in the global route log"
    }
    if {$overflow != 0} { fail "no congestion report, but the global route left $overflow overflows" }
}
close $handle
puts "route image: $cells congested g-cells from $database"
