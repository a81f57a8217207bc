# ===========================================================================
# grt_pre.tcl : routing layers and capacity for global routing
# ===========================================================================

# The tree builder's own rule (-apply_ndr half: double spacing on the root
# and its first levels, on M5 and M6) routes with no overflow.  The rule of
# create_ndr at double width and spacing on all 1,817 trunk nets stopped
# the global router on GRT-0229 (run route-01), so any rule but the
# builder's is taken off.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && ![string match "CTS_NDR_*" [$rule getName]] } {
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
