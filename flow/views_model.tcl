# ===========================================================================
# views_model.tcl : Liberty timing model at one corner
# ===========================================================================

suppress_message STA 1212
foreach lib $::env(STCH_LIBS) {
  read_liberty $lib
}
read_db $::env(STCH_DB)
read_spef $::env(STCH_SPEF)

report_parasitic_annotation

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets count from the built tree.
set ::clock_tree_built 1
source $::env(STCH_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
# write_timing_model leaves out the derates and the clock uncertainty, so
# the chip's timer must apply its own to the model.
set top [[ord::get_db_block] getName]
write_timing_model -library_name $::env(STCH_LIBRARY) -cell_name $top $::env(STCH_LIBERTY)
