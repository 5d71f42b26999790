# Copies of the lane's views whose SS setup constraints on the dz_ pins are
# 100 ps short, a view kinder than its design
set source $::env(SOURCE_VIEWS)
set target $::env(FAULT_VIEWS)
file mkdir $target
foreach view [glob -directory $source cpe_lane*.lib] {
    file copy -force $view $target
}

set path $target/cpe_lane_SS.lib
set handle [open $path]
set lines [split [read $handle] \n]
close $handle

set pin ""
set type ""
set changed 0
set result {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    if {[string match dz_* $pin] && $type eq "setup_rising" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set shorter [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - 100.0}] }]
        set line $head[join $shorter ,]$tail
        incr changed
    }
    lappend result $line
}
if {!$changed} {
    puts "no setup constraint on a dz_ pin in $path"
    exit 1
}
set handle [open $path w]
puts -nonewline $handle [join $result \n]
close $handle
puts "$changed setup tables of dz_ pins lowered by 100 ps in $path"
