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
puts "power of $saif written to $report"
