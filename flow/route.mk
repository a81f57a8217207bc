# ===========================================================================
# route.mk : global routing, detailed routing and final stage settings
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))late.mk

# ===========================================================================
# Global routing
# ===========================================================================
# The stock repair after global routing repairs setup and hold together.
# grt_post.tcl repairs setup only, for the reason given in its header.
export PRE_GLOBAL_ROUTE_TCL    = $(STCH_FLOW)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(STCH_FLOW)/grt_post.tcl

# Run route-02 met the slew limit on global-route parasitics and missed it
# after extraction on 47 pins (scan enable and register file nets, up to
# 352 ps against 320 ps), so the repair after global routing aims lower.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 10

# ===========================================================================
# Detailed routing
# ===========================================================================
# Each antenna round runs the detailed router again on the whole block.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ===========================================================================
# Final report
# ===========================================================================
export PRE_FINAL_REPORT_TCL = $(STCH_FLOW)/final_pre.tcl
