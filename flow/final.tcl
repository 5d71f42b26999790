# Extraction, the final timing and the hand-off files of a routed level
source [file join [file dirname [info script]] common.tcl]
open_stage $out/6_1_fill.odb
set ::clock_tree_built 1
read_constraints func

# A net that shares its name with a cell cannot stand in the Verilog netlist,
# so such a net takes a suffix. The clock tree stage once named the transmit
# branch's feed buffer and its net alike; it names them apart now, and this
# stays as a guard.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net, the name of a cell"
}

# Extraction drops the detailed router's patches from the wires, which then
# fail minimum area by the thousand, so the database and its DEF are
# written before it.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
extract_wires $out/6_final.spef

tee -file $out/reports/final_clocks.rpt -quiet {report_clock_skew -digits 1}
tee -file $out/reports/final_clocks.rpt -append -quiet {report_clock_latency -digits 1}

set ::chains_stitched 1
source $flow_dir/checks.tcl
set problems [check_stage final]
if {[llength $problems]} {
    file rename -force $out/6_final.odb $out/6_final.failed.odb
    fail "final checks:\n[join $problems \n]"
}
