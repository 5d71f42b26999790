# Writes the placed level's outlines as boxes for placement_image.py:
# one "kind x0 y0 x1 y1" line each, in database units, the first line the unit.
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/flow/$level"}]
source $root/flow/kit.tcl
source $root/flow/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach block $hard_blocks { read_lef [file dirname $out]/$block/$block.lef }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $out/$stage.odb

set block [ord::get_db_block]

# clock buffers, gates and muxes: cells that drive a clock net
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
set handle [open $out/$stage.boxes w]
puts $handle "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[clock_cell $inst]} {
        set kind clock
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $handle
