# The threshold swaps of eco_swaps.tcl applied to the rerouted database, for
# eco.tcl, in a session of its own: it reads 5_3_eco_routed.odb and
# reports/eco_swaps.txt and writes 5_3_eco.odb.
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_3_eco_routed.odb
source $flow_dir/swaps.tcl
puts "eco: [apply_swaps $out/reports/eco_swaps.txt] threshold swaps on the rerouted wires"
write_db $out/5_3_eco.odb
