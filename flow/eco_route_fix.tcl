# The last step of the ECO's route, for eco.tcl, in a session of its own:
# when the incremental route ends a few markers short, the wires around
# each marker are taken up and routed again. It reads and writes
# 5_3_eco_routed.odb, reads the markers from reports/eco_drc.rpt and the
# cells whose pins had no access point from reports/eco_access_stops.txt,
# and writes the violations left to reports/eco_fix_result.txt.
#
# In runs/lane_signoff_4.rst the lane's ECO route ended after 55 rounds
# with 2 markers, an M4 spacing between a net and the edge of a history
# memory, which no further round moved. Taking up the nets of the cells
# beside the marker left the same marker after 16 rounds: the wires that
# hemmed the net in belong to nets that only pass by. So the nets whose
# wires pass within reach of a marker are taken up too, as are the nets
# of the cells within reach. A cell whose pin had no access point in an
# earlier attempt (DRT-1231) has its neighbours' nets taken up as well,
# which cured that stop in the ECO's first route.
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_3_eco_routed.odb
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 2]

# the markers' boxes and the nets that they name
set boxes {}
set marked [dict create]
set markers 0
if {[file exists $out/reports/eco_drc.rpt]} {
    set report [open $out/reports/eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name]} { dict set marked $name 1 }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
            incr markers
        }
    }
    close $report
}
# A stop cell's box is widened by 2 um on each side, so that the nets of
# the cells within 4 um of it are taken up: in runs/lane_route_7.rst that
# reach let the lane's stopped route through its pin access.
set stops 0
if {[file exists $out/reports/eco_access_stops.txt]} {
    set widen [ord::microns_to_dbu 2]
    set handle [open $out/reports/eco_access_stops.txt]
    foreach name [split [string trim [read $handle]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { fail "eco route fix: no cell $name" }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
        incr stops
    }
    close $handle
}
if {!$markers && !$stops} { fail "eco route fix: no marker in $out/reports/eco_drc.rpt and no stop in $out/reports/eco_access_stops.txt" }

proc near {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    set reach $::reach
    return [expr {$x1 >= $bx0 - $reach && $x0 <= $bx1 + $reach && $y1 >= $by0 - $reach && $y0 <= $by1 + $reach}]
}

set nets [dict create]
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
}
# the nets of the cells within reach, clock nets aside
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set hit 0
    foreach marker $boxes {
        if {[near [$box xMin] [$box yMin] [$box xMax] [$box yMax] $marker]} { set hit 1; break }
    }
    if {!$hit} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
}
# the nets whose wires pass within reach, clock nets aside: each segment
# between two points of a path of the wire is tested
set decoder [odb::dbWireDecoder]
set passing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set hit 0
    set last {}
    while {!$hit} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
            continue
        }
        if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
        lassign [$decoder getPoint] x y
        if {$last eq {}} { set last [list $x $y] }
        lassign $last lx ly
        foreach marker $boxes {
            if {[near [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}] $marker]} { set hit 1; break }
        }
        set last [list $x $y]
    }
    if {$hit} {
        dict set nets [$net getName] $net
        incr passing
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco route fix: [llength $boxes] markers and pin-access stops ($stops stops), [dict size $nets] nets taken up, $passing of them passing by"

# Rounds are capped, since the markers that survive to the end are the
# same from round 12 or so on (runs/lane_signoff_5.rst), and the next
# attempt takes up the wires around them.
detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1 -droute_end_iter 20
set violations [detailed_route_num_drvs]
set result [open $out/reports/eco_fix_result.txt w]
puts $result "violations $violations"
close $result
puts "eco route fix: $violations routing violations"
write_db $out/5_3_eco_routed.odb
