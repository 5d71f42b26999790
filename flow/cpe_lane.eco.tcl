# ECO settings of the lane, read by the ECO stage alone

# A few congested g-cells beside the history memories' top edge, where the
# split buffers stand, are left to the detailed router.
set eco_overflow_limit 20

# Hold is repaired to 5 ps, as in the earlier stages. At 10 ps (the ECO's
# own extraction had read two shift paths 5 ps better than sign-off, which
# found them 1.1 ps short at FF, runs/lane_signoff_5.rst) the hold pass of
# the RTL of 700ef17 found 550 to 605 endpoints under its margin, 2 to 5 of
# them under 0, and added 518 to 552 buffers; the nets of the 7,363 to 7,797
# cells around them were rerouted, and the route stalled in the band above
# the history memories (runs/lane_route_7.rst). At 5 ps the same pass found
# 106 endpoints and added 103 buffers, with the nets of 2,112 cells rerouted.
# Flat timing reads hold inside a block a few ps worse than the block alone.
set hold_margin_ps 5

# The size of the reroute decides whether the route closes. The route
# stage's own last step took up 90 nets around 2 markers and met 0 in 20
# rounds, while the ECO's 140 changed cells put the nets of 2,112 cells
# back to the router and four attempts left 5 to 34 markers at the history
# memories' pin edges (runs/lane_route_8.rst). So the ECO mends what misses
# by more than a small margin only: hold to 1 ps and slew to 5% under the
# limit.
set hold_margin_ps 1
set eco_slew_margin 0.05

# With the CTS stage's func-state hold buffers the ECO's route stood at 168
# markers from its 8th round to its 11th, all in the band above the history
# memories (x 135 to 165 um, y 25 to 35 um), where eight of the slew split
# buffers stand on the memories' top edge. The route is therefore cut at 12
# rounds, and its last step takes up to 200 markers.
set eco_route_rounds 12
set eco_fix_markers 200
