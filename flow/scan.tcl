# Scan replacement: every plain flop becomes its scan twin, unstitched
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/2_3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail "scan_en reaches no net" }

# DFFHQNx1 becomes SDFHx1 and DFFLQNx2 becomes SDFLx2, in the same threshold
# flavour. Both have QN only, so the chains will invert. The flops with an
# asynchronous reset have no scan twin and stay off the chains.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        return SDF${edge}${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Flops named in scan_exempt stay plain too. The forwarded clock's two
# toggling flops are among them, since a chain through one of them loaded
# the clock edge with a 27 um wire to the next flop (60 ps at SS); in shift
# they toggle on scan_clk, and the clock pin shows them to the tester.
set exempt [expr {[info exists scan_exempt] ? $scan_exempt : {}}]
set swapped 0
set kept 0
set exempted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set skip 0
    foreach pattern $exempt { if {[string match $pattern [$inst getName]]} { set skip 1 } }
    if {$skip} { incr exempted; continue }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        if {[string match DFF* [$master getName]]} { incr kept }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { fail "no master $twin_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst

    # Until the chains are stitched, each flop shifts into itself.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates from synthesis come with a tied test pin: give it scan_en, so
# that shift clocks every flop behind them.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    if {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {![string match TIELO* $driver]} {
            fail "clock gate [$inst getName] has its test pin on [$net getName], which is neither tied low nor scan_en"
        }
        $test disconnect
    }
    $test connect $scan_enable
    incr gates
}

# supply pins of the new cells
global_connect

set report [open $out/reports/scan.rpt w]
puts $report "scan flops swapped: $swapped"
puts $report "flops kept off the chains (no scan twin): $kept"
puts $report "flops kept off the chains (scan_exempt): $exempted"
puts $report "clock gates moved to scan_en: $gates"
puts $report "chains: not stitched"
close $report
puts "scan: $swapped flops swapped, $kept kept, $exempted exempt, $gates clock gates on scan_en"
if {[llength $exempt] && $exempted == 0} { fail "scan_exempt matches no flop" }

write_db $out/2_4_scan.odb
