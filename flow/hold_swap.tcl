# Hold repair by threshold swaps on a routed level
#
# The three flavours of a cell share their layout but for the implant
# layers, so a cell taken one flavour slower (SL to L, L to R) lengthens a
# short path without touching a wire. Each round takes the cell nearest the
# endpoint of every short path that is still fast, flops included, and puts
# it back where its own setup slack would fall under the setup margin.
# Latches and clock gates keep their flavour.

proc slower_flavour {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} { return $slower }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} { return $slower }
    return ""
}

proc hold_swaps {hold_margin setup_margin {rounds 12}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set kept {DHL* DLL* ICG*}
    set barred [dict create]
    set swaps 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Paths are read out by name first: a swap invalidates the timer's
        # path objects, and reading one after it crashed the session.
        set chains {}
        foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
            set pins {}
            foreach point [lreverse [get_property $end points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} { lappend pins [get_full_name $pin] }
            }
            lappend chains $pins
        }
        if {![llength $chains]} break
        set changed 0
        foreach pins $chains {
            foreach pin_name $pins {
                set pin [get_pins $pin_name]
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $barred $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set master [[$inst getMaster] getName]
                set fixed 0
                foreach pattern $kept {
                    if {[string match $pattern $master]} { set fixed 1 }
                }
                set slower [slower_flavour $master]
                if {$fixed || $slower eq ""} continue
                $inst swapMaster [$db findMaster $slower]
                if {[get_property [get_pins $pin_name] slack_max] < $setup_margin} {
                    $inst swapMaster [$db findMaster $master]
                    dict set barred $name 1
                    continue
                }
                incr swaps
                incr changed
                break
            }
        }
        if {!$changed} break
    }
    set short [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts "hold swaps: $swaps cells one flavour slower in $round rounds, $short endpoints still short of hold"
    return $short
}
