# ===========================================================================
# hold_shift.tcl : hold repair in scan shift, then the functional view
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(STCH_SHIFT_SDC)]} {
  set ::env(STCH_SHIFT_SDC) [file join [file dirname $flow_dir] constraints shift.sdc]
}

# Clearing the constraints also drops the parasitics, which are set again
# before each SDC so that its mean clock arrivals see the wires.  A caller
# that read a SPEF sets parasitics_command to read it again.
if {![info exists parasitics_command]} {
  set parasitics_command {estimate_parasitics -placement}
}

# ---------------------------------------------------------------------------
# Shift constraints
# ---------------------------------------------------------------------------
# OpenSTA adds a second SDC to the first, and the functional crossings'
# hold exceptions would hide the chains' paths between the clocks, so the
# session's constraints are cleared first.  The guard in sdc.tcl against
# replacing a referenced input delay is reset with them, because no input
# delay is left to replace.
sta::clear_sta
set ::clock_arrival::referenced {}
eval $parasitics_command
set ::clock_tree_built 1

# func.sdc enables the clear-to-output arcs, a session setting that clearing
# keeps.  Shift times the reset through the bypass instead.
set ::sta_preset_clear_arcs_enabled 0
source $flow_dir/flow_shift.sdc
set_propagated_clock [all_clocks]

report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Functional view
# ---------------------------------------------------------------------------
# As in cts_post.tcl: func.sdc with scan_en free and its hold unchecked.
sta::clear_sta
set ::clock_arrival::referenced {}
eval $parasitics_command
source $::env(STCH_FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
