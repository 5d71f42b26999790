# Well taps and end caps
source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $out/2_1_floorplan.odb

# Rows are cut around every macro by its halo, which is also its keep-out.
# A row left narrower than the supply strap pitch may cross no strap and
# float, so such slivers between macros are dropped.
tapcell -distance 25 \
    -row_min_width 3.0 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

write_db $out/2_2_tap.odb
