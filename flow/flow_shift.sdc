# ===========================================================================
# flow_shift.sdc : scan shift constraints as the flow repairs them
# ===========================================================================

source $::env(STCH_SHIFT_SDC)

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so with scan_en held the registers behind every gate would go untimed.
# scan_en is left free here, as in flow.sdc, and its own hold check is
# not made because it is static while the chains shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
