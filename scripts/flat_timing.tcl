# Flat setup and hold across the lanes and the top, one mode and corner a session
source [file join [file dirname [info script]] flat_design.tcl]

set out [setting OUT $root/build/scripts/flat_timing]
file mkdir $out
set picoseconds 1e-12

# Sessions: setup and hold at SS, hold at FF, in each mode
if {![info exists ::env(SESSION)]} {
    set sessions {func SS {max min} func FF min shift SS {max min} shift FF min}
    set failed 0
    foreach {mode corner checks} $sessions {
        set log $out/${mode}_$corner.log
        set status [catch {
            exec env SESSION=$mode/$corner/$checks sta -no_init -no_splash -exit [info script] > $log 2>@1
        }]
        set text [read [set handle [open $log]]][close $handle]
        set lines [regexp -all -inline -line {^(?:PASS|FAIL) flat-timing.*$} $text]
        if {$status || ![llength $lines]} {
            incr failed
            if {![llength $lines]} { set lines [list "FAIL flat-timing $mode $corner: the session stopped, see $log"] }
        } elseif {[string match FAIL* [lindex $lines end]]} {
            incr failed
        }
        puts [join $lines \n]
    }
    set note [expr {$stage eq "place" ? " (placed netlists, no parasitics, ideal clocks)" : ""}]
    if {$failed} {
        puts "FAIL flat-timing: $failed of [expr {[llength $sessions] / 3}] sessions failed$note"
        exit 1
    }
    puts "PASS flat-timing: no negative slack in any mode or corner$note"
    exit 0
}

lassign [split $::env(SESSION) /] mode corner checks
set check "flat-timing $mode $corner"
sta::set_thread_count [setting THREADS 2]
read_flat_design $check $mode $corner

set figures {}
set negative 0
foreach delay $checks {
    set name [expr {$delay eq "max" ? "setup" : "hold"}]
    set slack [sta::worst_slack_cmd $delay]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} { stop $check "no constrained $name path" }
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $worst endpoint]]
    lappend figures "$name [format %.1f [expr {$slack / $picoseconds}]] ps at $endpoint"
    if {$slack < 0} { incr negative }
    set report $out/${mode}_${corner}_$name.rpt
    report_checks -path_delay $delay -sort_by_slack -group_path_count 50 -format end > $report
    report_checks -path_delay $delay -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
}
if {$flat::annotation_miss ne ""} {
    lappend figures "and $flat::annotation_miss"
    incr negative
}
set verdict [expr {$negative ? "FAIL" : "PASS"}]
puts "$verdict $check: [join $figures {, }]"
exit [expr {$negative ? 1 : 0}]
