# Threshold swaps from reports/eco_swaps.txt onto the routed database, for eco.tcl
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/5_2_route.odb

source $flow_dir/swaps.tcl
puts "eco: [apply_swaps $out/reports/eco_swaps.txt] threshold swaps onto the routed database"
write_db $out/5_3_eco.odb
