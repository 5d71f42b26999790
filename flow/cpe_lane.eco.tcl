# ECO settings of the lane, read by the ECO stage alone

# A few congested g-cells beside the history memories' top edge, where the
# split buffers stand, are left to the detailed router.
set eco_overflow_limit 20

# Hold is repaired to 10 ps here rather than the 5 ps of the earlier stages:
# the ECO's own extraction read two shift paths 5 ps better than sign-off,
# which found them 1.1 ps short at FF (runs/lane_signoff_5.rst), and flat
# timing reads hold inside a block a few ps worse than the block alone.
set hold_margin_ps 10

# With the CTS stage's func-state hold buffers the ECO's route stood at 168
# markers from its 8th round to its 11th, all in the band above the history
# memories (x 135 to 165 um, y 25 to 35 um), where eight of the slew split
# buffers stand on the memories' top edge. The route is therefore cut at 12
# rounds, and its last step takes up to 200 markers.
set eco_route_rounds 12
set eco_fix_markers 200
