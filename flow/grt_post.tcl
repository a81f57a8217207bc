# ===========================================================================
# grt_post.tcl : design and setup repair on global-route parasitics
# ===========================================================================

# late.mk sets SKIP_INCREMENTAL_REPAIR, so the stock step routes, writes
# its guides and reports, and this hook then repairs slew, capacitance and
# setup with the global-route parasitics, as the stock step does, but not
# hold.  On run route-01 the stock hold repair at this stage placed 2,085
# buffers in 27 minutes and left the worst endpoint at -50.5 ps with about
# 3,000 endpoints still failing, so hold is repaired on the routed database,
# with the extracted parasitics, in a stage of its own.
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

log_cmd estimate_parasitics -global_routing
repair_timing_helper -setup
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

log_cmd estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
