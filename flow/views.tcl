# Abstract and timing views of a hardened level, one corner a session
source [file join [file dirname [info script]] common.tcl]

# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
open_stage $out/3_place.odb [list $corner]
set ::block_views 1
read_constraints func
set_parasitics_model
estimate_parasitics -placement

set tag [string toupper $corner]
write_timing_model -library_name ${level}_$tag -cell_name $level $out/${level}_$tag.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
