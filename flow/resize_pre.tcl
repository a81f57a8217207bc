# ===========================================================================
# resize_pre.tcl : fanout limit for the placement repair
# ===========================================================================

# Select nets of the texel read path drive 49 loads over a box of 47 x 23
# um.  Their far loads reached 334 ps of slew at global routing and 394 ps
# routed (run route-06), although the repair there had buffered them with
# BUFx16f.  A fanout limit lets this repair split such nets by location
# while cells can still move.  It is set here and not in flow.sdc, because
# the timing-driven global placer's buffering stopped on it (RSZ-2008), and
# later stages read the floorplan's constraints without it.  Sign-off sets
# no fanout limit.
set_max_fanout 24 [current_design]
