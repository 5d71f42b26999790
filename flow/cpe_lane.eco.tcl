# ECO settings of the lane, read by the ECO stage alone

# A few congested g-cells beside the history memories' top edge, where the
# split buffers stand, are left to the detailed router.
set eco_overflow_limit 20
