# Power of the flat design at the typical corner for one window's activity
source [file join [file dirname [info script]] flat_design.tcl]

set saif $::env(SAIF)
set report $::env(POWER_REPORT)
set check "idle-power [file rootname [file tail $saif]]"
sta::set_thread_count [setting THREADS 2]
read_flat_design $check func TT

if {![file exists $saif]} { stop $check "no activity file $saif" }
read_saif -scope power_replay/dut $saif
report_activity_annotation > $report.annotation
report_power -format json -digits 6 > $report

# each lane and the memories inside the lanes, for the lanes' own figures
set lane_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} { lappend lane_cells [get_cells u_lane_$lane] }
report_power -format json -digits 6 -instances $lane_cells > $report.lanes
set lane_memories {}
foreach memory [get_cells -hierarchical -filter "is_memory==1" *] {
    if {[string match u_lane_* [get_full_name $memory]]} { lappend lane_memories $memory }
}
if {![llength $lane_memories]} { stop $check "no memory found inside the lanes" }
report_power -format json -digits 6 -instances $lane_memories > $report.lane_memories
puts "power of $saif written to $report"
