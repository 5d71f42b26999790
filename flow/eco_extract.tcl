# Extraction of the routed database for eco.tcl, in a session of its own:
# extraction drops the router's patches from the wires of the session that
# it runs in, and the ECO's incremental route needs them (an incremental
# route in a session that had extracted its wires met 1,536,009 violations
# in its first pass, runs/lane_signoff_3.rst).
source [file join [file dirname [info script]] common.tcl]
open_stage $out/5_2_route.odb
set_parasitics_model
extract_wires $out/5_3_eco_before.spef
