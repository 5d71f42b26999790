# deliberate test bug: every cell of u_lane_6 three times slower on late paths
set_timing_derate -late 3.0 -cell_delay [get_cells u_lane_6/*]
