# ===========================================================================
# place_repair.tcl : setup repair on the global placement
# ===========================================================================

# Setup is repaired once the cells have places and before legalization, so
# that the tree starts from a placement that meets timing with ideal clocks.
# The margin covers the wire that global routing adds: the release 1.1
# layout lost 38.6 ps of setup slack from placement to global routing.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -setup_margin $::env(STCH_PLACE_SETUP_MARGIN) \
  -skip_last_gasp -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
