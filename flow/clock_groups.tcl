# Clock arrival at every register and memory clock pin, one corner a session,
# with the clock gate or root buffer that each hangs below
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
open_stage $::env(DATABASE) [list $corner]
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

proc gate_above {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return port }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} { return [$driver_inst getName] }
        if {[string match *clock_mux* [$driver_inst getName]] || [string match clkbuf_free_* [$driver_inst getName]]} {
            return [$driver_inst getName]
        }
        set net [[$driver_inst findITerm A] getNet]
        if {$net eq "NULL"} { return unknown }
    }
    return unknown
}

report_checks -path_delay max -group_path_count 1 > /dev/null
set report [open $::env(REPORT) w]
puts $report "# instance pin group core_clk_ps rx_fwd_clk_ps ($corner)"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
        foreach pin $memory_clock_pins {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins $pin }
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
        set pins CLK
    }
    foreach pin $pins {
        set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
        if {$sta_pin eq ""} continue
        set core [clock_arrival $sta_pin core_clk]
        set receive [clock_arrival $sta_pin rx_fwd_clk]
        puts $report [format "%s %s %s %s %s" [$inst getName] $pin [gate_above $inst $pin] \
            [expr {$core eq "" ? "-" : [format %.1f $core]}] [expr {$receive eq "" ? "-" : [format %.1f $receive]}]]
    }
}
close $report
