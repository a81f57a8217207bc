# ===========================================================================
# synth_keep.tcl : mapping pipelines keep their own valid registers
# ===========================================================================

# Both lenses' pipelines see the same points, so their valid registers are
# equal and flat synthesis would merge them.  In the folded steps these
# registers select the operands, and a merged one would drive both lenses'
# selects across the west side.  Marking them kept leaves one set a lens.
setattr -set keep 1 stch_cordic_*/c:*valid* stch_lens_poly*/c:*valid* stch_map_pipe*/c:*valid* %u %u t:$*dff* %i
