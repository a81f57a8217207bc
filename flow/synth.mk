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

# Every module is kept, so that cell names carry the unit's instance path.
# Constants still cross the boundaries, or tie cells drive wide fanouts.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1

# The flow constraints hold no clock of their own, so the period is given.
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_REPEATABLE_BUILD  = 1

