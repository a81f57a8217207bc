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

# ABC maps the flat block as one network and relaxes every path up to the
# block's slowest, which left the bilinear filters' adders 142 ps short
# after placement.  The filters are mapped as modules of their own, with
# constants still propagated across their ports.  So are the two azimuth
# CORDICs, whose steps limited setup at global route on run route-04.  The
# two axis CORDICs stay flat, because keeping them too gives 151,804 logic
# cells against the ceiling of 150,000.
export SYNTH_CANONICALIZE_TCL  = $(STCH_FLOW)/synth_keep.tcl
export STCH_KEEP_MODULES       = stch_bilinear stch_cordic_vector*u_azimuth
export SYNTH_OPT_HIER          = 1

# The flow constraints hold no clock of their own, so the period is given.
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_REPEATABLE_BUILD  = 1

