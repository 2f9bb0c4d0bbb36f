# vbe_top flow targets, included from the root Makefile

TOP_WORK := $(abspath build/vbe_top)
TOP_RESULTS = $(TOP_WORK)/results/asap7/vbe_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/vbe_top/base
TOP_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design
# configuration, so the full list goes on make's command line, with the
# partition's list of weak cells.
TOP_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(ASAP7_WEAK_CELLS)) SDF* ICG* DFFHQx4*

# Partition views, by default those that the partition flow writes: the top
# is built to its routed database against the routed partition's views
# (TOP_PART_VIEWS), and its ECO stage times and repairs it against the final
# partition's views (TOP_FINAL_VIEWS), which sign-off reads (views.mk).
TOP_PART_VIEWS ?= $(PART_BUILD_VIEWS)
TOP_PART_LEF ?= $(TOP_PART_VIEWS)/vbe_part.lef
TOP_PART_LIB_SLOW ?= $(TOP_PART_VIEWS)/vbe_part_slow.lib
TOP_PART_LIB_FAST ?= $(TOP_PART_VIEWS)/vbe_part_fast.lib
TOP_PART_GDS ?= $(PART_SIGNOFF)/final.gds
TOP_FINAL_VIEWS ?= $(PART_VIEWS)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_top/config.mk) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VBE_PART_LEF=$(TOP_PART_LEF) \
	VBE_PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
	VBE_PART_LIB_FAST=$(TOP_PART_LIB_FAST) \
	VBE_PART_GDS=$(TOP_PART_GDS)

# stage inputs
include flow/vbe_top/rtl.mk
TOP_SETTINGS = flow/vbe_top/config.mk flow/vbe_top/top.mk flow/vbe_top/rtl.mk
TOP_SYNTH_IN = $(TOP_SETTINGS) $(addprefix rtl/,$(VBE_TOP_RTL)) constraints/vbe_top.sdc \
	$(TOP_PART_LIB_SLOW) flow/vbe_top/scan_swap.tcl flow/common/scan_swap.tcl
TOP_FLOORPLAN_IN = $(TOP_SETTINGS) constraints/vbe_top.sdc $(TOP_PART_LEF) \
	$(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST) \
	flow/vbe_top/floorplan.tcl flow/vbe_top/pins.tcl flow/vbe_top/pdn.tcl \
	flow/vbe_top/bumps.tcl flow/vbe_top/write_bumps.tcl flow/vbe_top/layer_rc.tcl \
	flow/common/wire_rc.tcl
TOP_PLACE_IN = $(TOP_SETTINGS) flow/vbe_top/global_place_post.tcl flow/common/tie_drivers.tcl flow/vbe_top/link_stages.tcl \
	flow/vbe_top/scan_chains.tcl flow/common/scan_stitch.tcl flow/vbe_top/place_repair.tcl
TOP_CTS_IN = $(TOP_SETTINGS) $(TOP_PART_VIEWS)/vbe_part_slow.insertion $(TOP_PART_VIEWS)/vbe_part_fast.insertion flow/common/pre_cts.tcl flow/common/post_cts.tcl \
	flow/common/sram_clk_detach.tcl flow/common/sram_clk_attach.tcl flow/common/clock_leaves.tcl \
	flow/common/port_clock.tcl flow/vbe_top/post_cts.tcl flow/vbe_top/clock_balance.tcl flow/vbe_top/clock_trunk.tcl
TOP_GRT_IN = $(TOP_SETTINGS) flow/vbe_top/global_route_pre.tcl
TOP_ROUTE_IN = $(TOP_SETTINGS)
TOP_FINAL_IN = $(TOP_SETTINGS) $(TOP_PART_GDS)
TOP_SIGNOFF = $(TOP_WORK)/signoff

# A stage runs again when the hash of its inputs and of the stage before it
# changes, whatever the files' dates say. ORFS's own do- targets run a stage
# without looking at dates.
define top_stage
	@mkdir -p $(TOP_WORK)
	@hash=$$(cat $(2) $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TOP_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "vbe_top $(1): up to date"; \
	else \
	  rm -f $(TOP_WORK)/$(1).stamp && \
	  $(4) && \
	  echo $$hash > $(TOP_WORK)/$(1).stamp; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final

# The top is built from the partition views that the partition flow writes,
# by content, unless other views are named.
TOP_VIEWS_PREREQUISITE = $(if $(filter $(PART_BUILD_VIEWS),$(TOP_PART_VIEWS)),part-build-views)
TOP_FINAL_VIEWS_PREREQUISITE = $(if $(filter $(PART_VIEWS),$(TOP_FINAL_VIEWS)),part-views)

top-synth: $(TOP_VIEWS_PREREQUISITE)
	$(call top_stage,synth,$(TOP_SYNTH_IN),,\
	  $(TOP_ORFS) clean_synth && \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/scan_swap.tcl) \
	    VBE_TOP_ODB=$(TOP_RESULTS)/1_synth.odb && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_IN),$(TOP_WORK)/synth.stamp,\
	  $(TOP_ORFS) clean_floorplan && \
	  $(TOP_ORFS) do-floorplan && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/write_bumps.tcl) \
	    VBE_TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	    VBE_TOP_BUMPS_TOML=$(TOP_WORK)/bumps.toml \
	    VBE_TOP_BUMPS_CSV=$(TOP_WORK)/bumps.csv)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_IN),$(TOP_WORK)/floorplan.stamp,\
	  $(TOP_ORFS) clean_place && \
	  $(TOP_ORFS) do-place && \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb)
	@if [ ! $(TOP_WORK)/place_timing.rpt -nt $(TOP_WORK)/placed.odb ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/place_report.tcl) \
	    VBE_TOP_ODB=$(TOP_WORK)/placed.odb VBE_TOP_REPORT=$(TOP_WORK)/place_timing.rpt && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/place_boxes.tcl) \
	    VBE_TOP_ODB=$(TOP_WORK)/placed.odb VBE_TOP_BOXES=$(TOP_WORK)/placed.boxes && \
	  $(PYTHON_EXE) flow/vbe_top/place_image.py $(TOP_WORK)/placed.boxes $(TOP_WORK)/placed.png; \
	fi

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_IN),$(TOP_WORK)/place.stamp,\
	  $(TOP_ORFS) clean_cts && \
	  $(TOP_ORFS) do-cts && \
	  cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb)

# global route with antenna repair, judged before the detailed route starts
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_IN),$(TOP_WORK)/cts.stamp,\
	  $(TOP_ORFS) clean_route && \
	  $(TOP_ORFS) do-grt)

# detailed route and filler cells
top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_IN),$(TOP_WORK)/grt.stamp,\
	  rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* && \
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb)

# final report (SPEF, netlist), GDS merged with the partition's, and the
# files that sign-off reads
top-final: top-route
	@test -s $(TOP_PART_GDS) || { echo "vbe_top final: no partition GDS $(TOP_PART_GDS)"; exit 1; }
	$(call top_stage,final,$(TOP_FINAL_IN),$(TOP_WORK)/route.stamp,\
	  rm -rf $(TOP_SIGNOFF) $(TOP_RESULTS)/6_* && \
	  $(TOP_ORFS) do-finish && \
	  $(TOP_ORFS) do-gds && \
	  mkdir -p $(TOP_SIGNOFF) && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_SIGNOFF)/final.odb && \
	  cp $(TOP_RESULTS)/6_final.gds $(TOP_SIGNOFF)/final.gds && \
	  cp $(TOP_RESULTS)/6_final.v $(TOP_SIGNOFF)/final.v && \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_SIGNOFF)/final.spef && \
	  cp $(TOP_RESULTS)/6_final.sdc $(TOP_SIGNOFF)/final.sdc)

# ECO on the final database (flow/common/eco.tcl, eco_route.tcl), timed with
# the final report's parasitics at the slow, typical and fast corners and
# the final partition's views: data slew and capacitance with a margin, setup
# with a margin, hold with a margin, and clock nets over the slew limit. Its
# results replace the files that sign-off reads.
#   VBE_ECO_EDGE_KEEPOUT  0: the top's SRAM clock taps stay where they are
#   VBE_ECO_CLOCK_SLEW    ps at the slow corner over which a clock net is
#                         buffered (sign-off: 60 ps at typical)
#   VBE_ECO_SLEW_MARGIN   percent of margin on data slew and capacitance
#   VBE_ECO_SETUP_MARGIN  ps of setup margin
#   VBE_ECO_HOLD_MARGIN   ps of hold margin at every corner
#   VBE_ECO_ROUTE_PASSES  most detailed route passes
#   VBE_ECO_CLOCK_FIRST   1: clock buffers before the repairs (eco.tcl)
TOP_ECO = $(TOP_WORK)/results/asap7/vbe_top/eco
TOP_ECO_IN = $(TOP_SETTINGS) $(TOP_FINAL_VIEWS)/vbe_part.lef $(TOP_FINAL_VIEWS)/vbe_part_slow.lib \
	$(TOP_FINAL_VIEWS)/vbe_part_typical.lib $(TOP_FINAL_VIEWS)/vbe_part_fast.lib $(TOP_PART_GDS) \
	flow/common/eco.tcl flow/common/eco_route.tcl flow/common/tie_drivers.tcl
TOP_ECO_SETTINGS = VBE_ECO_EDGE_KEEPOUT=0 VBE_ECO_CLOCK_SLEW=60 VBE_ECO_SLEW_MARGIN=5 \
	VBE_ECO_SETUP_MARGIN=5 VBE_ECO_HOLD_MARGIN=4 VBE_ECO_ROUTE_PASSES=8 VBE_ECO_CLOCK_FIRST=1
TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_top/config.mk) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VBE_PART_LEF=$(TOP_FINAL_VIEWS)/vbe_part.lef \
	VBE_PART_LIB_SLOW=$(TOP_FINAL_VIEWS)/vbe_part_slow.lib \
	VBE_PART_LIB_TYPICAL=$(TOP_FINAL_VIEWS)/vbe_part_typical.lib \
	VBE_PART_LIB_FAST=$(TOP_FINAL_VIEWS)/vbe_part_fast.lib \
	VBE_PART_GDS=$(TOP_PART_GDS) \
	CORNERS='slow typical fast' $(TOP_ECO_SETTINGS)

.PHONY: top-eco top-eco2 top-eco3

# One ECO round: $(1) flow variant, $(2) its results folder, $(3) the
# results folder of the database that it starts from, $(4) settings of its
# own for the edit step
define top_eco_round
	  rm -rf $(2) && mkdir -p $(2) && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) $(4) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	    VBE_ECO_ODB=$(3)/6_final.odb VBE_ECO_SDC=$(3)/6_final.sdc \
	    VBE_ECO_SPEF=$(3)/6_final.spef && \
	  test -s $(2)/6_0_eco.odb && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=eco_route && \
	  test -s $(2)/6_1_fill.odb && \
	  cp $(2)/6_1_fill.sdc $(2)/6_final.sdc && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) do-6_report && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) do-gds && \
	  rm -rf $(TOP_SIGNOFF) && mkdir -p $(TOP_SIGNOFF) && \
	  cp $(2)/6_final.odb $(TOP_SIGNOFF)/final.odb && \
	  cp $(2)/6_final.gds $(TOP_SIGNOFF)/final.gds && \
	  cp $(2)/6_final.v $(TOP_SIGNOFF)/final.v && \
	  cp $(2)/6_final.spef $(TOP_SIGNOFF)/final.spef && \
	  cp $(2)/6_final.sdc $(TOP_SIGNOFF)/final.sdc
endef

top-eco: top-final $(TOP_FINAL_VIEWS_PREREQUISITE)
	$(call top_stage,eco,$(TOP_ECO_IN),$(TOP_WORK)/final.stamp,\
	$(call top_eco_round,eco,$(TOP_ECO),$(TOP_RESULTS)))

# A second round on the first round's routed database, timed on its own
# extraction: the first round's repairs time the nets that they change
# without parasitics, and in run T9 its routed result missed setup by
# 7.4 ps on five SRAM address inputs and slew by 2% on one pin, all inside
# the second round's margins.
TOP_ECO2 = $(TOP_WORK)/results/asap7/vbe_top/eco2
top-eco2: top-eco
	$(call top_stage,eco2,$(TOP_ECO_IN),$(TOP_WORK)/eco.stamp,\
	$(call top_eco_round,eco2,$(TOP_ECO2),$(TOP_ECO)))

# A third round of threshold-voltage swaps alone (eco.tcl,
# VBE_ECO_SETUP_REPAIR = vt_swap), with 10 ps of setup margin: the second
# round's estimate of +6.2 ps came out at -2.7 ps on two endpoints after
# routing (run T10), since the resizer times the nets that it changes
# without parasitics, and a third resizer round stopped with RSZ-0074 on
# nets whose global routes no longer reach all their pins (run T11). Swaps
# keep every wire, so the round is timed on the extraction itself, is not
# routed again, and hold is repaired only if the swaps take it below 3 ps.
TOP_ECO3 = $(TOP_WORK)/results/asap7/vbe_top/eco3
top-eco3: top-eco2
	$(call top_stage,eco3,$(TOP_ECO_IN),$(TOP_WORK)/eco2.stamp,\
	$(call top_eco_round,eco3,$(TOP_ECO3),$(TOP_ECO2),VBE_ECO_SETUP_REPAIR=vt_swap VBE_ECO_SETUP_MARGIN=10 VBE_ECO_HOLD_MARGIN=3))
