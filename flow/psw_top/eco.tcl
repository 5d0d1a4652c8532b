# The repairs judge the nets they change on the placement estimate, so setup
# is repaired past zero to leave room for their detailed routes, and hold
# keeps more than the flow's 8 ps: on top-013 the ECO left hold at -11.2 ps
# at the fast corner once routed.
set eco_setup_margin 10
set eco_hold_margin 15
