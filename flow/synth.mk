# ===========================================================================
# synth.mk : synthesis settings for the stch block
# ===========================================================================

# LVT first: the first flavour named gives the flops and clock buffers.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# The stock full-adder map and ABC's generic pass leave slow carry chains
# at the slow corner, so both are off.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The design is flattened, so that ABC maps across unit boundaries and
# equal registers merge.  Only registers keep their unit's path in their
# names, and the flow finds a unit's logic from its registers.
export SYNTH_HIERARCHICAL      = 0
export SYNTH_CANONICALIZE_TCL  = $(STCH_FLOW)/synth_keep.tcl

# ABC_AREA selects ABC's map script, which in spite of its name gives the
# shallower netlist here, and fewer cells.  The default script relaxes
# every path up to the flat block's deepest, which left CORDIC steps and
# filters short of the period after placement, and keeping those units as
# modules to avoid it cost more cells than the ceiling allows.
export ABC_AREA                = 1

# The flow constraints hold no clock of their own, so the period is given.
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_REPEATABLE_BUILD  = 1

