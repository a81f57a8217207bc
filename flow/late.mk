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

# The builder's own rule is left off, because cts_post.tcl gives the trunk
# nets a rule on M5 and M6 and the leaves stay at the default width.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -apply_ndr none

# The stock metrics report takes over ten minutes a stage at this size and
# repeats what the hooks and the sign-off command report.
export SKIP_REPORT_METRICS = 1

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
