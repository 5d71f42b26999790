# cpe_lane, scan shift mode (times in ps, loads in fF)
set mode shift
source [file join [file dirname [info script]] cpe_lane.sdc]
