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
# The flat synthesis with the area script gives 21,048 um2 of cells, so at
# 53 % the core holds (21,048 + 9,129) / 0.53 = 56,938 um2.  At a width of
# 1.18 times the height this is 812 rows (219.24 um) by 259.74 um (4,810
# sites).  The row count is 4 modulo 8 and the core starts at 1.08 um, so
# that the M4 pins of macros in R0 or MY, and of macros flipped in y, can
# all sit on M4 tracks.
export STCH_CORE_WIDTH  ?= 259.74
export STCH_CORE_HEIGHT ?= 219.24
export STCH_CORE_MARGIN  = 1.08

export DIE_AREA  = 0 0 $(shell echo "$(STCH_CORE_WIDTH) + 2 * $(STCH_CORE_MARGIN)" | bc) \
                       $(shell echo "$(STCH_CORE_HEIGHT) + 2 * $(STCH_CORE_MARGIN)" | bc)
export CORE_AREA = $(STCH_CORE_MARGIN) $(STCH_CORE_MARGIN) \
                   $(shell echo "$(STCH_CORE_WIDTH) + $(STCH_CORE_MARGIN)" | bc) \
                   $(shell echo "$(STCH_CORE_HEIGHT) + $(STCH_CORE_MARGIN)" | bc)

# The west region takes the mapping pipelines, two thirds of the logic,
# in the same share of the width as before the core was resized.  The
# channel holds the 48 um wide texel regions and the hold buffers of the
# cache inputs on either side.
export STCH_WEST_WIDTH    ?= 121.0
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
export STCH_PLACE_SETUP_MARGIN = 15
export POST_DETAIL_PLACE_TCL = $(STCH_FLOW)/supply.tcl
