# Abstract and timing views of a hardened level, one corner and mode a session
source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# VIEWS_FROM names an earlier database (3_place, 4_cts) for a top that starts
# before the lane is routed; its wires are estimated.
set stage [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "6_final"}]
open_stage $out/$stage.odb [list $corner]
set ::block_views 1
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_constraints $mode
if {$stage eq "6_final"} {
    read_spef $out/6_final.spef
} else {
    set_parasitics_model
    estimate_parasitics -placement
}

set name $level[expr {$mode eq "func" ? "" : "_$mode"}]_[string toupper $corner]
set view $out/$name.lib
write_timing_model -library_name $name -cell_name $level $view

# Before the tree, the clock nets are single unbuffered nets, and the clock
# tree paths measured on them (microseconds at the slow corner) are not the
# insertion that the arcs leave out; the top would subtract them from every
# arc. Placement views keep the arcs alone, with ideal clock pins.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set tree_path {\n\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (?:min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*\s*\}}
    set removed [regsub -all $tree_path $text {} text]
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
    puts "views: $removed clock tree paths left out of $view"
}
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
