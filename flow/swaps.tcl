# Threshold swap lists between ECO sessions, one cell and its new master a line

# every cell whose master differs from the first item of its entry in before
proc write_swaps {before path} {
    set swaps [open $path w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master} {
            puts $swaps "$name $master"
            incr count
        }
    }
    close $swaps
    return $count
}

proc apply_swaps {path} {
    set block [ord::get_db_block]
    set swaps [open $path]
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
    return $count
}
