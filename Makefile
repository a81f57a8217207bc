# ===========================================================================
# Makefile : Henley-STCH implementation flow
# ===========================================================================

BUILD     ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

ROOT     := $(abspath .)
BUILD_ABS = $(abspath $(BUILD))
ORFS_WORK = $(BUILD_ABS)/orfs
RESULTS   = $(ORFS_WORK)/results/asap7/stch/base
OUT       = $(BUILD_ABS)/stch

include flow/config.mk

# The platform overwrites DONT_USE_CELLS, so the list is given on the
# command line.  DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/$(1) \
       STCH_ROOT=$(ROOT) \
       STCH_RTL="$(STCH_RTL)" \
       STCH_SDC=$(STCH_SDC) \
       WORK_HOME=$(ORFS_WORK) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"

# The clock tree stage reads flow/late.mk, which adds the corners and the
# tree hooks to flow/config.mk, and later stages read flow/route.mk, which
# adds the routing and final hooks to late.mk.
ORFS = $(call orfs,config.mk)
LATE = $(call orfs,late.mk)
ROUTE = $(call orfs,route.mk)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

SYNTH_INPUTS     = $(STCH_RTL) $(STCH_SDC) flow/flow.sdc flow/synth.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/cell_units.tcl flow/pins.tcl \
                   flow/pdn.tcl flow/scan.tcl
PLACE_INPUTS     = flow/config.mk flow/scan_stitch.tcl flow/supply.tcl flow/place_repair.tcl
CTS_INPUTS       = flow/late.mk flow/cts_pre.tcl flow/cts_post.tcl flow/hold_shift.tcl \
                   flow/flow_shift.sdc constraints/shift.sdc $(STCH_SDC)
ROUTE_INPUTS     = flow/late.mk flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/port_buffers.tcl
DROUTE_INPUTS    = flow/pin_access.tcl
ECO_INPUTS       = flow/late.mk flow/route.mk flow/eco.tcl flow/eco_hold.tcl $(STCH_ECO_SHIFT_SDC) constraints/shift.sdc
ELECTRICAL_INPUTS = flow/eco_electrical.tcl
FINAL_INPUTS     = flow/late.mk flow/route.mk flow/final_pre.tcl

.PHONY: all synth floorplan gpl gpl-db check-gpl-only place cts grt route final gds views signoff check-floorplan check-gpl layout-image timing clean ci checks FORCE

# ===========================================================================
# Input stamps
# ===========================================================================
# A stage is redone when the content of its inputs changes, not their dates,
# because a new checkout gives every file a new date while the build folder
# may be kept.  A stamp is rewritten only when the hash of its inputs moves.
# The names are hashed relative to the checkout, so that another checkout
# of the same commit finds the same stamps.
STAMPS        = $(OUT)/stamps
INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_droute    = $(DROUTE_INPUTS)
INPUTS_eco       = $(ECO_INPUTS)
INPUTS_electrical = $(ELECTRICAL_INPUTS)
INPUTS_final     = $(FINAL_INPUTS)

$(STAMPS)/%.sha1: FORCE | $(STAMPS)
	@{ echo $(subst $(ROOT)/,,$(INPUTS_$*)); cat $(INPUTS_$*); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS):
	mkdir -p $@

all: place

# ===========================================================================
# Synthesis
# ===========================================================================
synth: $(OUT)/synth.v

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha1 | $(OUT)
	rm -f $(RESULTS)/1_*
	$(ORFS) synth
	STCH_DB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/unit_report.tcl > $(OUT)/synth_units.txt
	cat $(OUT)/synth_units.txt

$(OUT)/synth.v: $(RESULTS)/1_synth.odb | $(OUT)
	cp $(RESULTS)/1_2_yosys.v $@

# ===========================================================================
# Floorplan
# ===========================================================================
floorplan: $(OUT)/floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha1
	$(ORFS) do-floorplan

$(OUT)/floorplan.odb: $(RESULTS)/2_floorplan.odb | $(OUT)
	cp $< $@

# ===========================================================================
# Placement
# ===========================================================================
# Global placement is the stage that CI runs, with its checks.
gpl: $(OUT)/gpl.odb check-gpl

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha1
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(OUT)/gpl.odb: $(RESULTS)/3_3_place_gp.odb | $(OUT)
	cp $< $@

# Every mode's constraints must name only what exists, and the functional
# ones must leave no endpoint unconstrained.
MODE_SDC ?= constraints/shift.sdc

check-gpl: $(OUT)/gpl.odb
	$(MAKE) --no-print-directory check-gpl-only

# The same checks without the stage behind them, for CI, which runs them
# beside the next stages (no stamp is looked at, so two makes do not race).
gpl-db: $(OUT)/gpl.odb

check-gpl-only:
	test -f $(OUT)/gpl.odb
	STCH_DB=$(OUT)/gpl.odb STCH_SDC=$(STCH_SDC) \
	    $(OPENROAD) flow/check_place.tcl > $(OUT)/check_gpl.log 2>&1 || true
	@grep "^FAIL\|^check_place" $(OUT)/check_gpl.log
	@grep -q "^check_place: pass" $(OUT)/check_gpl.log
	for sdc in $(MODE_SDC); do \
	    STCH_DB=$(OUT)/gpl.odb STCH_SDC=$$sdc STCH_NAMES_ONLY=1 \
	        $(OPENROAD) flow/check_place.tcl > $(OUT)/check_gpl_mode.log 2>&1; \
	    grep "^FAIL\|^check_place" $(OUT)/check_gpl_mode.log; \
	    grep -q "^check_place: pass" $(OUT)/check_gpl_mode.log || exit 1; \
	done

place: $(OUT)/floorplan.odb $(OUT)/gpl.odb $(OUT)/placed.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(OUT)/placed.odb: $(RESULTS)/3_place.odb | $(OUT)
	cp $< $@

# ===========================================================================
# Clock tree
# ===========================================================================
cts: $(OUT)/cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha1
	$(LATE) do-cts

$(OUT)/cts.odb: $(RESULTS)/4_cts.odb | $(OUT)
	cp $< $@

# ===========================================================================
# Routing
# ===========================================================================
grt: $(OUT)/grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha1
	$(ROUTE) do-5_1_grt

$(OUT)/grt.odb: $(RESULTS)/5_1_grt.odb | $(OUT)
	cp $< $@

route: $(OUT)/routed.odb

# The routed and filled database is kept as 5_4_routed, and the hold ECO
# (flow/eco.tcl, in three sessions) writes 5_route, which the final stage
# reads.  The ECO also repairs shift-mode hold when STCH_ECO_SHIFT_SDC names
# its constraints, and routes the whole block again when
# STCH_ECO_FULL_REROUTE is 1.
#
# The ECO routes only the nets it touched, and the nets of standard-cell
# pins that pin access leaves without an access point together with the
# nets whose wires lie on M1 to M3 over those pins (flow/eco.tcl).  The
# incremental route stopped on DRT-1231 on runs route-02 and route-04, and
# the ECO of route-04 and route-05 routed the whole block again, which
# erased its setup repair; route-06's ECO routed in place.  After two
# DRT-1231 stops the ECO still routes the whole block, and
# STCH_ECO_FULL_REROUTE=1 does so from the start.
STCH_ECO_SHIFT_SDC    ?= flow/flow_shift.sdc
STCH_ECO_FULL_REROUTE ?= 0
ECO = STCH_ECO_SHIFT_SDC=$(if $(STCH_ECO_SHIFT_SDC),$(abspath $(STCH_ECO_SHIFT_SDC))) \
      STCH_SHIFT_SDC=$(ROOT)/constraints/shift.sdc \
      STCH_ECO_FULL_REROUTE=$(STCH_ECO_FULL_REROUTE) STCH_ECO_HOLD=$(STCH_ECO_HOLD) \
      $(ROUTE) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl

# The router keeps every worker of a batch until the batch ends, so its
# memory climbs through each quarter of a pass.  Pin access runs in a
# session of its own (flow/pin_access.tcl gives the reason), and the router
# runs under jemalloc, which hands each batch's memory back at its end.  Run
# route-04 peaked at 46.6 GB on 8 threads that way, so the machine needs
# swap beside its 47 GB.  The kit has no antenna diode, so the antenna
# rounds, which route the whole block again, are off and the antenna check
# reports what is left.
JEMALLOC   ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
DRT_ARGS    = -no_pin_access -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

$(RESULTS)/5_4_routed.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/droute.sha1
	test -f $(JEMALLOC)
	rm -f $(RESULTS)/5_1_access.odb
	$(ROUTE) run RUN_SCRIPT=$(ROOT)/flow/pin_access.tcl RUN_LOG_NAME_STEM=5_2_access
	test -s $(RESULTS)/5_1_access.odb
	mv $(RESULTS)/5_1_access.odb $(RESULTS)/5_1_grt.odb
	LD_PRELOAD=$(JEMALLOC) $(ROUTE) do-5_2_route DETAILED_ROUTE_ARGS="$(DRT_ARGS)" \
	    MAX_REPAIR_ANTENNAS_ITER_DRT=
	$(ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(RESULTS)/5_route.odb $@
	mv $(RESULTS)/5_route.sdc $(RESULTS)/5_4_routed.sdc

# The route runs up to three attempts (flow/eco.tcl gives the reason): an
# attempt whose route session, or with STCH_ECO_HOLD=1 whose scratch
# session, finds pins without access names them in 5_4_eco_retry.txt and
# fails, and the next one starts again from 5_4_eco.odb.  STCH_ECO_HOLD=1
# routes the changed nets with every other net held, in a scratch session,
# and the splice session copies their wires into the database.  It routed
# to 0 router violations with no kept net changed (runs eco-03 and
# release-1.2), but the final layout of run release-1.2 failed sign-off:
# the kit deck found corner-to-corner and M4 spacing errors between new
# wires and held ones, which the router's report did not show (the main
# route's wires, routed together, have none), and a scan-enable net of 67
# pins that the held route laid missed the slew limit.  So STCH_ECO_HOLD=0 is the default again: the route
# session routes in place as release 1.1 did, and the scratch and splice
# sessions do nothing.
STCH_ECO_HOLD ?= 0
$(RESULTS)/5_4_eco_routed.odb: $(RESULTS)/5_4_routed.odb $(STAMPS)/eco.sha1
	rm -f $@ $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.spef $(RESULTS)/5_4_eco.odb \
	    $(RESULTS)/5_4_eco_retry.txt $(RESULTS)/5_4_eco_clear.odb $(RESULTS)/5_4_eco_wires.txt
	$(ECO) STCH_ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO) STCH_ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco_repair
	$(call eco_route,$(ECO),$(RESULTS))
	$(ECO) STCH_ECO_STEP=splice RUN_LOG_NAME_STEM=5_4_eco_splice
	test -s $(RESULTS)/5_route.odb
	for ext in sdc spef odb; do mv $(RESULTS)/5_route.$$ext $(RESULTS)/5_4_eco_routed.$$ext; done

# $(1) the ECO's command, $(2) its results folder.
eco_route = for attempt in 1 2 3; do \
	    suffix=; test $$attempt = 1 || suffix=_$$attempt; \
	    LD_PRELOAD=$(JEMALLOC) $(1) STCH_ECO_STEP=route STCH_ECO_ATTEMPT=$$attempt \
	        RUN_LOG_NAME_STEM=5_4_eco_route$$suffix && \
	    LD_PRELOAD=$(JEMALLOC) $(1) STCH_ECO_STEP=scratch STCH_ECO_ATTEMPT=$$attempt \
	        RUN_LOG_NAME_STEM=5_4_eco_scratch$$suffix && break; \
	    test $$attempt -lt 3 && test -s $(2)/5_4_eco_retry.txt || exit 1; \
	done

# The electrical repair after the ECO (flow/eco_electrical.tcl gives the
# reason) works in a results folder of its own, the flow variant
# "electrical", where the ECO's route session routes the nets of the
# drivers it resized, in place and with the ECO's attempts.  With nothing
# to repair, the ECO's layout is the routed layout as it is.
ELEC_RESULTS = $(ORFS_WORK)/results/asap7/stch/electrical
ELECTRICAL   = $(ROUTE) run FLOW_VARIANT=electrical RUN_SCRIPT=$(ROOT)/flow/eco_electrical.tcl
ELEC_ECO     = $(ECO) FLOW_VARIANT=electrical
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco_routed.odb $(STAMPS)/electrical.sha1
	rm -rf $@ $(RESULTS)/5_route.sdc $(RESULTS)/5_route.spef $(ELEC_RESULTS)
	mkdir -p $(ELEC_RESULTS)
	for ext in odb sdc spef; do \
	    ln -s $(RESULTS)/5_4_eco_routed.$$ext $(ELEC_RESULTS)/5_4_eco_routed.$$ext; done
	ln -s $(RESULTS)/5_4_routed.sdc $(ELEC_RESULTS)/5_4_routed.sdc
	$(ELECTRICAL) STCH_ELECTRICAL_STEP=resize RUN_LOG_NAME_STEM=5_5_electrical_resize
	if test -s $(ELEC_RESULTS)/5_4_eco.odb; then \
	    $(call eco_route,$(ELEC_ECO),$(ELEC_RESULTS)) && \
	    $(ELECTRICAL) STCH_ELECTRICAL_STEP=check RUN_LOG_NAME_STEM=5_5_electrical_check && \
	    for ext in sdc spef odb; do cp $(ELEC_RESULTS)/5_route.$$ext $(RESULTS)/5_route.$$ext; done; \
	else \
	    for ext in sdc spef odb; do cp $(RESULTS)/5_4_eco_routed.$$ext $(RESULTS)/5_route.$$ext; done; \
	fi
	test -s $@

$(OUT)/routed.odb: $(RESULTS)/5_route.odb | $(OUT)
	cp $< $@

# ===========================================================================
# Final database and GDS
# ===========================================================================
# The kit has no metal fill rules for the flow, so the density fill step
# copies the routed database and fill is the filler cells of routing.
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha1
	$(ROUTE) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ROUTE) do-gds

# ===========================================================================
# Hand-off views
# ===========================================================================
# LEF, netlist, SPEF, Liberty at SS and FF (each corner in its own session),
# the mode constraints and the GDS, in build/views, each checked against the
# database, its flat timing and the sign-off run.  The rule rebuilds
# nothing, because the views must come from the database and GDS that the
# sign-off run judged, and views.sh fails where they differ.
views:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) scripts/views.sh

# ===========================================================================
# Floorplan and scan targets
# ===========================================================================
CHECK_DB ?= $(firstword $(wildcard $(OUT)/placed.odb) $(OUT)/gpl.odb)

check-floorplan:
	STCH_DB=$(CHECK_DB) STCH_SYNTH_ODB=$(RESULTS)/1_synth.odb \
	STCH_MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	STCH_MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log
	@grep -q "^check_floorplan: pass" $(OUT)/check_floorplan.log

# ===========================================================================
# Layout picture
# ===========================================================================
layout-image:
	STCH_DB=$(CHECK_DB) STCH_IMAGE=$(OUT)/layout_full.png \
	    xvfb-run -a openroad -gui -no_init flow/layout_image.tcl
	convert $(OUT)/layout_full.png -resize 700x -colors 64 PNG8:$(OUT)/layout.png
	STCH_DB=$(CHECK_DB) STCH_IMAGE=$(OUT)/tree_full.png STCH_CLOCK_IMAGE=1 \
	    xvfb-run -a openroad -gui -no_init flow/layout_image.tcl
	convert $(OUT)/tree_full.png -resize 700x -colors 64 PNG8:$(OUT)/tree.png

# ===========================================================================
# Timing at placement
# ===========================================================================
timing:
	for stage in gpl placed; do \
	    test -f $(OUT)/$$stage.odb || continue; \
	    STCH_DB=$(OUT)/$$stage.odb STCH_SDC=$(STCH_SDC) STCH_PATHS=20 \
	        $(OPENROAD) flow/timing_report.tcl > $(OUT)/timing_$$stage.txt 2>&1 || exit 1; \
	    grep -v "^read_liberty\|STA-1212" $(OUT)/timing_$$stage.txt; \
	done

# ===========================================================================
# Own checks and continuous integration
# ===========================================================================
checks: $(OUT)/synth.v
	XCHECK_DIR=$(OUT)/reset_xcheck scripts/reset_xcheck.sh $(OUT)/synth.v
	ODB=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OUT)/slvt_share.log
	@grep -q "^slvt_share: PASS" $(OUT)/slvt_share.log
	ODB=$(CHECK_DB) $(OPENROAD) scripts/region_report.tcl 2>&1 | tee $(OUT)/region_report.log
	@grep -q "^region_report: PASS" $(OUT)/region_report.log

ci:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/ci.sh

# The whole sign-off: the sign-off command in both modes at both corners,
# then the project's own checks on the final layout and netlist.
signoff: $(RESULTS)/6_final.gds
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/final_checks.sh

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(ORFS_WORK) $(OUT) $(BUILD_ABS)/views
