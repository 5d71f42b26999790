# deliberate test bug: every logic cell of the lane swapped to its SLVT twin
set path $::env(SOURCE_ODB)
set out $::env(FAULT_ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
file mkdir [file dirname $out]
odb::write_db $db $out
