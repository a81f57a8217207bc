# ===========================================================================
# synth_keep.tcl : arithmetic units mapped as modules of their own
# ===========================================================================

# ABC maps a kept module as a network of its own.  Mapped inside the whole
# flat block, these units' adders come out deeper and slower.
foreach pattern $::env(STCH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "${pattern}*"
}
