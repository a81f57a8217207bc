# ===========================================================================
# pin_access.tcl : pin access in a session of its own before routing
# ===========================================================================

# The router's pin access left 12 GB more resident memory in the routing
# session than the router itself counted (run route-04, 33.0 GB against
# 20.6 GB at 10 % of the first pass), and the detailed route of the flat
# block did not fit the machine.  The access points are kept in the
# database that the routing step loads, and the router reads them from
# there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_1_access.odb
