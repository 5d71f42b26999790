# deliberate test bug: u_lane_4 moved 6 um south, so its channel to u_lane_3 widens past the limit
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCE_ODB)
set block [[$db getChip] getBlock]
set lane [$block findInst u_lane_4]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation $x [expr {$y - 6 * [$block getDbUnitsPerMicron]}]
$lane setPlacementStatus $status
file mkdir [file dirname $::env(FAULT_ODB)]
odb::write_db $db $::env(FAULT_ODB)
