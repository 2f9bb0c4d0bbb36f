# vbe_top flow targets of release 2.0, included from the root Makefile
#
# Built under build/r2/vbe_top from the repaired RTL of release 1.2 (make
# r12-sources) and release 2.0's partition, with release 1.1's stage
# scripts and its ECO rounds.

TOP2_WORK := $(abspath build/r2/vbe_top)
TOP2_RESULTS = $(TOP2_WORK)/results/asap7/vbe_top/base
TOP2_SIGNOFF = $(TOP2_WORK)/signoff
# Release 2.0's top pins the run's NUM_THREADS. Release 1.1's TOP_THREADS
# is 8 whatever NUM_THREADS says, so run RH2's top ran on 8 threads where
# its script asked for 12.
TOP2_THREADS ?= $(NUM_THREADS)

# partition views: the top is built against the routed partition's views
# and its ECO rounds read the views after the partition's ECO
TOP2_PART_VIEWS ?= $(PART2_BUILD_VIEWS)
TOP2_FINAL_VIEWS ?= $(PART2_VIEWS)
TOP2_PART_GDS ?= $(PART2_SIGNOFF)/final.gds

TOP2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_top_r2/config.mk) \
	WORK_HOME=$(TOP2_WORK) \
	NUM_CORES=$(TOP2_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VBE_PART_LEF=$(abspath $(TOP2_PART_VIEWS))/vbe_part.lef \
	VBE_PART_LIB_SLOW=$(abspath $(TOP2_PART_VIEWS))/vbe_part_slow.lib \
	VBE_PART_LIB_FAST=$(abspath $(TOP2_PART_VIEWS))/vbe_part_fast.lib \
	VBE_PART_GDS=$(abspath $(TOP2_PART_GDS))

# stage inputs
TOP2_SETTINGS = $(TOP_SETTINGS) flow/vbe_top_r2/config.mk flow/vbe_top_r2/top.mk
TOP2_VIEWS_IN = $(TOP2_PART_VIEWS)/vbe_part.lef $(TOP2_PART_VIEWS)/vbe_part_slow.lib \
	$(TOP2_PART_VIEWS)/vbe_part_fast.lib
TOP2_SYNTH_IN = $(TOP2_SETTINGS) $(addprefix $(R12_SOURCES)/rtl/,$(VBE_TOP_RTL)) \
	constraints/vbe_top.sdc $(TOP2_PART_VIEWS)/vbe_part_slow.lib \
	flow/vbe_top/scan_swap.tcl flow/common/scan_swap.tcl
TOP2_FLOORPLAN_IN = $(filter-out $(TOP_SETTINGS) $(TOP_PART_LEF) $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST),$(TOP_FLOORPLAN_IN)) \
	$(TOP2_SETTINGS) $(TOP2_VIEWS_IN)
TOP2_PLACE_IN = $(TOP_PLACE_IN) $(TOP2_SETTINGS) flow/vbe_top_r2/global_place_post.tcl flow/vbe_top_r2/dist_flops.tcl \
	flow/common/spare_cells.tcl
TOP2_CTS_IN = $(filter-out $(TOP_PART_VIEWS)/%,$(TOP_CTS_IN)) $(TOP2_SETTINGS) \
	$(TOP2_PART_VIEWS)/vbe_part_slow.insertion $(TOP2_PART_VIEWS)/vbe_part_fast.insertion \
	flow/vbe_top_r2/pre_cts.tcl flow/vbe_top_r2/post_cts.tcl flow/common/scan_order.tcl \
	flow/common/register_mean.tcl
TOP2_GRT_IN = $(TOP_GRT_IN) $(TOP2_SETTINGS)
TOP2_ROUTE_IN = $(TOP2_SETTINGS)
TOP2_FINAL_IN = $(TOP2_SETTINGS) $(TOP2_PART_GDS)

define top2_stage
	@mkdir -p $(TOP2_WORK)
	@hash=$$(cat $(2) $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TOP2_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "vbe_top 2.0 $(1): up to date"; \
	else \
	  rm -f $(TOP2_WORK)/$(1).stamp && \
	  $(4) && \
	  echo $$hash > $(TOP2_WORK)/$(1).stamp; \
	fi
endef

.PHONY: top2-synth top2-floorplan top2-place top2-cts top2-grt top2-route top2-final

# The top is built from the views that the partition flow writes, unless
# other views are named.
TOP2_VIEWS_PREREQUISITE = $(if $(filter $(PART2_BUILD_VIEWS),$(TOP2_PART_VIEWS)),part2-build-views)
TOP2_FINAL_VIEWS_PREREQUISITE = $(if $(filter $(PART2_VIEWS),$(TOP2_FINAL_VIEWS)),part2-views)

top2-synth: r12-sources $(TOP2_VIEWS_PREREQUISITE)
	$(call top2_stage,synth,$(TOP2_SYNTH_IN),,\
	  $(TOP2_ORFS) clean_synth && \
	  $(TOP2_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(TOP2_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/scan_swap.tcl) \
	    VBE_TOP_ODB=$(TOP2_RESULTS)/1_synth.odb && \
	  cp $(TOP2_RESULTS)/1_2_yosys.v $(TOP2_WORK)/synth.v)

top2-floorplan: top2-synth
	$(call top2_stage,floorplan,$(TOP2_FLOORPLAN_IN),$(TOP2_WORK)/synth.stamp,\
	  $(TOP2_ORFS) clean_floorplan && \
	  $(TOP2_ORFS) do-floorplan && \
	  $(TOP2_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_top/write_bumps.tcl) \
	    VBE_TOP_ODB=$(TOP2_RESULTS)/2_floorplan.odb \
	    VBE_TOP_BUMPS_TOML=$(TOP2_WORK)/bumps.toml \
	    VBE_TOP_BUMPS_CSV=$(TOP2_WORK)/bumps.csv)

top2-place: top2-floorplan
	$(call top2_stage,place,$(TOP2_PLACE_IN),$(TOP2_WORK)/floorplan.stamp,\
	  $(TOP2_ORFS) clean_place && \
	  $(TOP2_ORFS) do-place && \
	  cp $(TOP2_RESULTS)/3_place.odb $(TOP2_WORK)/placed.odb)

top2-cts: top2-place
	$(call top2_stage,cts,$(TOP2_CTS_IN),$(TOP2_WORK)/place.stamp,\
	  $(TOP2_ORFS) clean_cts && \
	  $(TOP2_ORFS) do-cts && \
	  cp $(TOP2_RESULTS)/4_cts.odb $(TOP2_WORK)/cts.odb)

top2-grt: top2-cts
	$(call top2_stage,grt,$(TOP2_GRT_IN),$(TOP2_WORK)/cts.stamp,\
	  $(TOP2_ORFS) clean_route && \
	  $(TOP2_ORFS) do-grt)

top2-route: top2-grt
	$(call top2_stage,route,$(TOP2_ROUTE_IN),$(TOP2_WORK)/grt.stamp,\
	  rm -f $(TOP2_RESULTS)/5_2_* $(TOP2_RESULTS)/5_3_* $(TOP2_RESULTS)/5_route.* && \
	  $(TOP2_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(TOP2_RESULTS)/5_route.odb $(TOP2_WORK)/routed.odb)

top2-final: top2-route
	@test -s $(TOP2_PART_GDS) || { echo "vbe_top 2.0 final: no partition GDS $(TOP2_PART_GDS)"; exit 1; }
	$(call top2_stage,final,$(TOP2_FINAL_IN),$(TOP2_WORK)/route.stamp,\
	  rm -rf $(TOP2_SIGNOFF) $(TOP2_RESULTS)/6_* && \
	  $(TOP2_ORFS) do-finish && \
	  $(TOP2_ORFS) do-gds && \
	  mkdir -p $(TOP2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(TOP2_RESULTS)/6_final.$$kind $(TOP2_SIGNOFF)/final.$$kind || exit 1; done)

# ECO rounds on the final database, as release 1.1's (top.mk), timed with
# the final report's parasitics and the partition's views after its ECO.
# Setup is repaired with 15 ps of margin, not release 1.1's 5: its top kept
# +10.6 ps against the specification's +10, and the partition's ECO at a
# margin of 0 left +2.1 ps after routing (run RH2).
TOP2_ECO_IN = $(TOP2_SETTINGS) $(TOP2_FINAL_VIEWS)/vbe_part.lef $(TOP2_FINAL_VIEWS)/vbe_part_slow.lib \
	$(TOP2_FINAL_VIEWS)/vbe_part_typical.lib $(TOP2_FINAL_VIEWS)/vbe_part_fast.lib $(TOP2_PART_GDS) \
	flow/common/eco.tcl flow/common/eco_route.tcl flow/common/tie_drivers.tcl
TOP2_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_top_r2/config.mk) \
	WORK_HOME=$(TOP2_WORK) \
	NUM_CORES=$(TOP2_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	VBE_PART_LEF=$(abspath $(TOP2_FINAL_VIEWS))/vbe_part.lef \
	VBE_PART_LIB_SLOW=$(abspath $(TOP2_FINAL_VIEWS))/vbe_part_slow.lib \
	VBE_PART_LIB_TYPICAL=$(abspath $(TOP2_FINAL_VIEWS))/vbe_part_typical.lib \
	VBE_PART_LIB_FAST=$(abspath $(TOP2_FINAL_VIEWS))/vbe_part_fast.lib \
	VBE_PART_GDS=$(abspath $(TOP2_PART_GDS)) \
	CORNERS='slow typical fast' $(TOP_ECO_SETTINGS) VBE_ECO_SETUP_MARGIN=15

# $(1) flow variant, $(2) its results folder, $(3) the results folder it
# starts from, $(4) settings of its own for the edit step
define top2_eco_round
	  rm -rf $(2) && mkdir -p $(2) && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=$(1) $(4) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	    VBE_ECO_ODB=$(3)/6_final.odb VBE_ECO_SDC=$(3)/6_final.sdc \
	    VBE_ECO_SPEF=$(3)/6_final.spef && \
	  test -s $(2)/6_0_eco.odb && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=eco_route && \
	  test -s $(2)/6_1_fill.odb && \
	  cp $(2)/6_1_fill.sdc $(2)/6_final.sdc && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=$(1) do-6_report && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=$(1) do-gds && \
	  rm -rf $(TOP2_SIGNOFF) && mkdir -p $(TOP2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(2)/6_final.$$kind $(TOP2_SIGNOFF)/final.$$kind || exit 1; done
endef

.PHONY: top2-eco top2-eco2 top2-eco3

TOP2_ECO = $(TOP2_WORK)/results/asap7/vbe_top/eco
top2-eco: top2-final $(TOP2_FINAL_VIEWS_PREREQUISITE)
	$(call top2_stage,eco,$(TOP2_ECO_IN),$(TOP2_WORK)/final.stamp,\
	$(call top2_eco_round,eco,$(TOP2_ECO),$(TOP2_RESULTS)))

TOP2_ECO2 = $(TOP2_WORK)/results/asap7/vbe_top/eco2
top2-eco2: top2-eco
	$(call top2_stage,eco2,$(TOP2_ECO_IN),$(TOP2_WORK)/eco.stamp,\
	$(call top2_eco_round,eco2,$(TOP2_ECO2),$(TOP2_ECO)))

TOP2_ECO3 = $(TOP2_WORK)/results/asap7/vbe_top/eco3
top2-eco3: top2-eco2
	$(call top2_stage,eco3,$(TOP2_ECO_IN),$(TOP2_WORK)/eco2.stamp,\
	$(call top2_eco_round,eco3,$(TOP2_ECO3),$(TOP2_ECO2),VBE_ECO_SETUP_REPAIR=vt_swap VBE_ECO_SETUP_MARGIN=10 VBE_ECO_HOLD_MARGIN=3))

.PHONY: top2-spares

# a setting of the release 2.0 configuration
top2_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/vbe_top_r2/config.mk \
  VBE_PART_LEF=/dev/null --eval 'print: ; @echo $$($(1))' print)

# spare cells of a placed or routed database (TOP2_SPARE_DB)
TOP2_SPARE_DB ?= $(TOP2_WORK)/placed.odb
top2-spares:
	SPARE_ODB=$(TOP2_SPARE_DB) SPARE_REACH=$(call top2_setting,VBE_SPARE_REACH) \
	  SPARE_MIX='$(call top2_setting,VBE_SPARE_MIX)' SPARE_LIST=$(TOP2_WORK)/spares.csv \
	  openroad -exit -no_init -no_splash scripts/spare_check.tcl
