# Well taps and end caps
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/2_1_floorplan.odb

# Rows are cut around every macro by its halo, which is also its keep-out.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $out/2_2_tap.odb
