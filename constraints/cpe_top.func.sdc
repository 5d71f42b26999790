# cpe_top, functional mode (times in ps, loads in fF)
set mode func
source [file join [file dirname [info script]] cpe_top.sdc]
