# Threshold swaps from reports/eco_swaps.txt onto the routed database, for eco.tcl
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/5_2_route.odb

set block [ord::get_db_block]
set swaps [open $out/reports/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign [split $line] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        fail "threshold swap of $name to $master_name"
    }
    incr count
}
close $swaps
puts "eco: $count threshold swaps onto the routed database"
write_db $out/5_3_eco.odb
