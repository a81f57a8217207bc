# ===========================================================================
# late.mk : clock tree, routing and final stage settings
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ===========================================================================
# Corners
# ===========================================================================
# Repair from the tree on sees the slow and the fast corner together.  The
# macros have one typical view, which serves both with the SDC's derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)


# ===========================================================================
# Clock tree
# ===========================================================================
# The port budgets count from the built tree, so timing repair waits until
# the constraints are read again in the post-tree hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(STCH_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(STCH_FLOW)/cts_post.tcl

# cts_pre.tcl adds the nets to build and the grouping of the leaf drivers,
# which it derives from their count and the free core area.  The builder's
# own rule (double spacing on M5 and M6) covers the root and the upper half
# of the levels, which global routing took with no overflow.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -apply_ndr half

# The stock metrics report takes over ten minutes a stage at this size and
# repeats what the hooks and the sign-off command report.
export SKIP_REPORT_METRICS = 1

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
