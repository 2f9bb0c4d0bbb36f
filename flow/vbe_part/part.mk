# vbe_part flow targets, included from the root Makefile

PART_WORK := $(abspath build/vbe_part)
PART_RESULTS = $(PART_WORK)/results/asap7/vbe_part/base
PART_THREADS ?= $(if $(NUM_THREADS),$(NUM_THREADS),4)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design
# configuration, so the full list goes on make's command line. The platform
# bars every weak *xp* cell. We keep them barred except the HB delay cells,
# which give hold repair about three times a buffer's delay for its area.
ASAP7_WEAK_CELLS = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
	O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
PART_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(ASAP7_WEAK_CELLS)) SDF* ICG* DFFHQx4*

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_part/config.mk) \
	WORK_HOME=$(PART_WORK) \
	NUM_CORES=$(PART_THREADS) \
	DONT_USE_CELLS='$(PART_DONT_USE)'

# stage inputs
PART_RTL = designs/vbe_part.json \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vbe_part.json"))["files"]))')
PART_SETTINGS = flow/vbe_part/config.mk flow/vbe_part/part.mk
PART_SYNTH_IN = $(PART_RTL) $(PART_SETTINGS) constraints/vbe_part.sdc flow/vbe_part/flow.sdc
PART_FLOORPLAN_IN = $(PART_SETTINGS) constraints/vbe_part.sdc flow/vbe_part/flow.sdc \
	flow/vbe_part/outline.tcl flow/vbe_part/macro_rows.tcl \
	flow/vbe_part/macros.tcl flow/vbe_part/pins.tcl flow/vbe_part/pdn.tcl \
	flow/common/scan_swap.tcl flow/common/wire_rc.tcl \
	flow/common/post_floorplan.tcl
PART_PLACE_IN = $(PART_SETTINGS) flow/vbe_part/global_place_post.tcl flow/common/tie_drivers.tcl \
	flow/common/scan_stitch.tcl flow/common/post_place.tcl
PART_CTS_IN = $(PART_SETTINGS) flow/common/pre_cts.tcl flow/common/post_cts.tcl \
	flow/common/sram_clk_detach.tcl flow/common/sram_clk_attach.tcl flow/common/clock_leaves.tcl \
	flow/common/port_clock.tcl
PART_ROUTE_IN = $(PART_SETTINGS)
PART_ECO_IN = $(PART_SETTINGS) flow/common/eco.tcl flow/common/eco_route.tcl flow/common/tie_drivers.tcl
PART_FINAL_IN = $(PART_SETTINGS)
PART_ECO = $(PART_WORK)/results/asap7/vbe_part/eco
PART_SIGNOFF = $(PART_WORK)/signoff

# A stage runs again when the hash of its inputs and of the stage before it
# changes, whatever the files' dates say. ORFS's own do- targets run a stage
# without looking at dates.
define part_stage
	@mkdir -p $(PART_WORK)
	@hash=$$(cat $(2) $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(PART_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "vbe_part $(1): up to date"; \
	else \
	  rm -f $(PART_WORK)/$(1).stamp && \
	  $(4) && \
	  echo $$hash > $(PART_WORK)/$(1).stamp; \
	fi
endef

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-eco part-final part-check

part-synth:
	$(call part_stage,synth,$(PART_SYNTH_IN),,\
	  $(PART_ORFS) clean_synth && \
	  $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(PART_RESULTS)/1_2_yosys.v $(PART_WORK)/synth.v)

part-floorplan: part-synth
	$(call part_stage,floorplan,$(PART_FLOORPLAN_IN),$(PART_WORK)/synth.stamp,\
	  $(PART_ORFS) clean_floorplan && \
	  rm -f $(PART_WORK)/outline.mk && \
	  $(PART_ORFS) OUTLINE_ODB=$(PART_RESULTS)/1_synth.odb run RUN_SCRIPT=$(abspath flow/vbe_part/outline.tcl) && \
	  test -s $(PART_WORK)/outline.mk && \
	  $(PART_ORFS) do-floorplan)

part-place: part-floorplan
	$(call part_stage,place,$(PART_PLACE_IN),$(PART_WORK)/floorplan.stamp,\
	  $(PART_ORFS) clean_place && \
	  $(PART_ORFS) do-place && \
	  cp $(PART_RESULTS)/3_place.odb $(PART_WORK)/placed.odb)

part-cts: part-place
	$(call part_stage,cts,$(PART_CTS_IN),$(PART_WORK)/place.stamp,\
	  $(PART_ORFS) clean_cts && \
	  $(PART_ORFS) do-cts && \
	  cp $(PART_RESULTS)/4_cts.odb $(PART_WORK)/cts.odb)

# global route with antenna repair, judged before the detailed route starts
part-grt: part-cts
	$(call part_stage,grt,$(PART_ROUTE_IN),$(PART_WORK)/cts.stamp,\
	  $(PART_ORFS) clean_route && \
	  $(PART_ORFS) do-grt)

# detailed route and filler cells
part-route: part-grt
	$(call part_stage,route,$(PART_ROUTE_IN),$(PART_WORK)/grt.stamp,\
	  rm -f $(PART_RESULTS)/5_2_* $(PART_RESULTS)/5_3_* $(PART_RESULTS)/5_route.* && \
	  $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(PART_RESULTS)/5_route.odb $(PART_WORK)/routed.odb)

# final report (SPEF, netlist), GDS, and the files that sign-off reads
part-final: part-route
	$(call part_stage,final,$(PART_FINAL_IN),$(PART_WORK)/route.stamp,\
	  rm -rf $(PART_SIGNOFF) $(PART_RESULTS)/6_* && \
	  $(PART_ORFS) do-finish && \
	  $(PART_ORFS) do-gds && \
	  mkdir -p $(PART_SIGNOFF) && \
	  cp $(PART_RESULTS)/6_final.odb $(PART_SIGNOFF)/final.odb && \
	  cp $(PART_RESULTS)/6_final.gds $(PART_SIGNOFF)/final.gds && \
	  cp $(PART_RESULTS)/6_final.v $(PART_SIGNOFF)/final.v && \
	  cp $(PART_RESULTS)/6_final.spef $(PART_SIGNOFF)/final.spef && \
	  cp $(PART_RESULTS)/6_final.sdc $(PART_SIGNOFF)/final.sdc)

# ECO on the final database, as a flow variant of its own, with the final
# report's parasitics at the slow, typical and fast corners
# (flow/common/eco.tcl), then detailed route in a session of its own
# (flow/common/eco_route.tcl). Its results replace the files that sign-off
# reads, and the partition's final views are written from them (views.mk).
#   VBE_ECO_EDGE_KEEPOUT  um that SRAM clock buffers keep from the core's
#                         north and south edges (static drop, run P8)
#   VBE_ECO_CLOCK_SLEW    ps at the slow corner over which a clock net is
#                         buffered (sign-off: 60 ps at typical)
#   VBE_ECO_SLEW_MARGIN   percent of margin on data slew and capacitance
#   VBE_ECO_HOLD_MARGIN   ps of hold margin at every corner
#   VBE_ECO_ROUTE_PASSES  most detailed route passes (eco_route.tcl)
PART_ECO_SETTINGS = CORNERS='slow typical fast' VBE_ECO_EDGE_KEEPOUT=15 VBE_ECO_CLOCK_SLEW=60 VBE_ECO_SLEW_MARGIN=5 VBE_ECO_HOLD_MARGIN=4 VBE_ECO_ROUTE_PASSES=8
part-eco: part-final
	$(call part_stage,eco,$(PART_ECO_IN),$(PART_WORK)/final.stamp,\
	  rm -rf $(PART_ECO) && mkdir -p $(PART_ECO) && \
	  $(PART_ORFS) FLOW_VARIANT=eco $(PART_ECO_SETTINGS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	    VBE_ECO_ODB=$(PART_RESULTS)/6_final.odb VBE_ECO_SDC=$(PART_RESULTS)/6_final.sdc \
	    VBE_ECO_SPEF=$(PART_RESULTS)/6_final.spef && \
	  test -s $(PART_ECO)/6_0_eco.odb && \
	  $(PART_ORFS) FLOW_VARIANT=eco $(PART_ECO_SETTINGS) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=eco_route && \
	  test -s $(PART_ECO)/6_1_fill.odb && \
	  cp $(PART_ECO)/6_1_fill.sdc $(PART_ECO)/6_final.sdc && \
	  $(PART_ORFS) FLOW_VARIANT=eco do-6_report && \
	  $(PART_ORFS) FLOW_VARIANT=eco do-gds && \
	  rm -rf $(PART_SIGNOFF) && mkdir -p $(PART_SIGNOFF) && \
	  cp $(PART_ECO)/6_final.odb $(PART_SIGNOFF)/final.odb && \
	  cp $(PART_ECO)/6_final.gds $(PART_SIGNOFF)/final.gds && \
	  cp $(PART_ECO)/6_final.v $(PART_SIGNOFF)/final.v && \
	  cp $(PART_ECO)/6_final.spef $(PART_SIGNOFF)/final.spef && \
	  cp $(PART_ECO)/6_final.sdc $(PART_SIGNOFF)/final.sdc)

# floorplan and scan targets of the placed database
part-check: part-place
	openroad -exit -no_init -no_splash \
	  -python scripts/check_floorplan.py -- $(PART_WORK)/placed.odb flow/vbe_part/config.mk

# placement legality and supply connections of the placed database
part-check-legal: part-place
	DB=$(PART_WORK)/placed.odb openroad -exit -no_init -no_splash scripts/check_legal.tcl

# partition views
include flow/vbe_part/views.mk
