# ===========================================================================
# flow.sdc : functional constraints as the flow repairs them
# ===========================================================================

source $::env(STCH_FUNC_SDC)

# The flow leaves scan_en free, so that repair buffers its 30,000 loads and
# the tree later repairs hold on the shift paths.  Sign-off holds it by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports {scan_en scan_in*}]
