# deliberate test bug: one receive capture flop of u_lane_2 and all of u_lane_5's removed
delete_instance [get_cells {u_lane_2/u_link_rx.capture_last*}]
foreach flop [get_cells {u_lane_5/u_link_rx.capture_*}] { delete_instance $flop }
