# ===========================================================================
# flow.sdc : functional constraints as the flow repairs them
# ===========================================================================

source $::env(STCH_FUNC_SDC)

# The flow leaves scan_en free, so that repair buffers its 30,000 loads and
# the tree later repairs hold on the shift paths.  Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports {scan_en scan_in*}]

# Select nets of the texel read path drive 49 loads over a box of 47 x 23
# um.  Their far loads reached 334 ps of slew at global routing and 394 ps
# routed (run route-06), after the repair there had already buffered them
# with BUFx16f.  A fanout limit lets the repair at placement split such
# nets by location while cells can still move.  Sign-off sets no limit.
set_max_fanout 24 [current_design]
