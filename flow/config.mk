# ===========================================================================
# config.mk : ORFS settings for the stch block
# ===========================================================================

export DESIGN_NAME      = stch
export DESIGN_NICKNAME  = stch
export PLATFORM         = asap7

STCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STCH_FLOW  = $(STCH_ROOT)/flow
KIT        = $(FLOW_HOME)/platforms/asap7

# ===========================================================================
# Sources
# ===========================================================================
STCH_RTL ?= $(sort $(wildcard $(STCH_ROOT)/rtl/*.sv))
STCH_SDC ?= $(STCH_ROOT)/constraints/func.sdc

export VERILOG_FILES      = $(STCH_RTL)
export STCH_FUNC_SDC      = $(STCH_SDC)
export SDC_FILE           = $(STCH_FLOW)/flow.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef \
                         $(KIT)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT)/lib/NLDM/fakeram_256x64.lib

include $(STCH_FLOW)/synth.mk

# ===========================================================================
# Floorplan
# ===========================================================================
# The flat synthesis with the area script gives 17,861 um2 of cells, so at
# 53 % the core holds (17,861 + 9,129) / 0.53 = 50,924 um2.  The height is
# 780 rows (210.60 um), which leaves two 19.4 um channels above and below
# the 171.72 um cache columns, and the width 241.81 um (4,478 sites),
# aspect 1.15.  The row count is 4 modulo 8 and the core starts at 1.08 um,
# so that the M4 pins of macros in R0 or MY, and of macros flipped in y,
# can all sit on M4 tracks.
export STCH_CORE_WIDTH  ?= 241.812
export STCH_CORE_HEIGHT ?= 210.60
export STCH_CORE_MARGIN  = 1.08

export DIE_AREA  = 0 0 $(shell echo "$(STCH_CORE_WIDTH) + 2 * $(STCH_CORE_MARGIN)" | bc) \
                       $(shell echo "$(STCH_CORE_HEIGHT) + 2 * $(STCH_CORE_MARGIN)" | bc)
export CORE_AREA = $(STCH_CORE_MARGIN) $(STCH_CORE_MARGIN) \
                   $(shell echo "$(STCH_CORE_WIDTH) + $(STCH_CORE_MARGIN)" | bc) \
                   $(shell echo "$(STCH_CORE_HEIGHT) + $(STCH_CORE_MARGIN)" | bc)

# The east side keeps the 45.3 um that the seam macros need, and the
# channel its 60 um.  The west side takes the rest, 103.1 um, which places
# its cells at the same density as those between the cache columns
# (flow/unit_sides.tcl on the placed release layout, with the mapping
# pipelines at the new synthesis' area).
export STCH_WEST_WIDTH    ?= 103.1
export STCH_CHANNEL_WIDTH ?= 60.0
export STCH_KEEPOUT       = 22.0

# Ports are placed through FOOTPRINT_TCL, which ORFS sources once the
# tracks exist, and which keeps its own pin placer off them later.
export FOOTPRINT_TCL       = $(STCH_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(STCH_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(STCH_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(STCH_FLOW)/pdn.tcl

# ===========================================================================
# Routing layers
# ===========================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ===========================================================================
# Placement
# ===========================================================================
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(STCH_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(STCH_FLOW)/place_repair.tcl
export STCH_PLACE_SETUP_MARGIN = 40
export POST_DETAIL_PLACE_TCL = $(STCH_FLOW)/supply.tcl
