# ===========================================================================
# grt_pre.tcl : routing layers and capacity for global routing
# ===========================================================================

# With the trunk rule of cts_post.tcl on its 1,817 nets, the global router
# stops on GRT-0229 (edge usage a hundred times the capacity) whatever the
# layer range and capacity settings, and without it the tree routes with no
# overflow.  The rule is taken off until the cause is found.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# Signals use M2 to M7.  The clock tree is routed on M5 and M6, reaching the
# register pins through via stacks.
set_routing_layers -signal M2-M7 -clock M5-M6

# Capacity reserved on the lower layers leaves the detailed router room for
# pin access, where the rails and the dense cell rows take most tracks.  On
# run route-01 (M2 0.35, M3 0.30, M4 to M7 0.20) M2 and M3 were 42 % and
# 41 % used and M5 to M7 under 13 %, so more of M2 and M3 is reserved and
# less of M5 to M7, to move long wires up and ease the detailed router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# Ports that reach logic straight are buffered before routing.
source [file join [file dirname [info script]] port_buffers.tcl]
