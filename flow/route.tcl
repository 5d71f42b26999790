# Detailed routing, antenna repair on the routed wires
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_1_global_route.odb
set_parasitics_model
if {![grt::have_routes]} { fail "the database holds no global route" }

# the layers are those that set_parasitics_model gives the router
set route_args [list -output_drc $out/reports/route_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# Each round of antenna repair reroutes the nets that took a diode. The
# kit has no diode cell, so the router's own layer changes are all there is.
if {[info exists antenna_diode]} {
    for {set round 0} {$round < 3 && [check_antennas -report_file $out/reports/route_antennas.rpt]} {incr round} {
        repair_antennas $antenna_diode
        detailed_route {*}$route_args
    }
}

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/reports/route_antennas.rpt]
puts "route: $violations routing violations, $antennas nets break antenna rules"
if {$violations > 0} {
    write_db $out/5_2_route.failed.odb
    fail "detailed route left $violations violations"
}
write_db $out/5_2_route.odb
