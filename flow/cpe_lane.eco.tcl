# ECO settings of the lane, read by the ECO stage alone

# A few congested g-cells beside the history memories' top edge, where the
# split buffers stand, are left to the detailed router.
set eco_overflow_limit 20

# A fresh global route for the reroute, with its own slew repair: with the
# first route's guides kept, the detailed route of the changed lane stood at
# 194 violations after 16 rounds, where a fresh route reached none in 40.
set eco_fresh_route 1
