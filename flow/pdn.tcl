# Power grid
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/2_2_tap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
# Straps on a layer that also carries signal pins stop at the core's edge.
# At the top, M6 and M5 straps run to the die's edge crossed the east and
# south pins: 1,504 pins lay within 0.1 um of a strap on their own layer,
# some inside it.
set signal_pin_layers [dict values $pin_layers]
foreach strap $supply_straps {
    lassign $strap layer width spacing pitch offset
    set extent [expr {$layer in $signal_pin_layers && $layer ni $supply_pin_layers ? {} : {-extend_to_boundary}}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset {*}$extent
}
foreach connect $supply_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# Memories and blocks: their supply pins meet the straps above them.
foreach {cells lower upper} $macro_supply_connects {
    set name grid_[lindex $cells 0]
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid $name -layers [list $lower $upper]
}

pdngen

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt} message]} {
        fail "power grid of $net: $message"
    }
}

write_db $out/2_3_pdn.odb
