# Filler and decap cells in every free site
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_3_eco.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
