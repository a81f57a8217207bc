# ===========================================================================
# grt_pre.tcl : routing layers and capacity for global routing
# ===========================================================================

# Signals use M2 to M7.  The clock tree is routed on M5 and M6, reaching the
# register pins through via stacks.
set_routing_layers -signal M2-M7 -clock M5-M6

# Capacity reserved on the lower layers leaves the detailed router room for
# pin access, where the rails and the dense cell rows take most tracks.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
