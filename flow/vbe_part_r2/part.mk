# vbe_part flow targets of release 2.0, included from the root Makefile
#
# Release 2.0's partition is still module vbe_part. It is built under
# build/r2/vbe_part, so that release 1.1's views, GDS and databases under
# build/vbe_part stay as they are.

PART2_WORK := $(abspath build/r2/vbe_part)
PART2_RESULTS = $(PART2_WORK)/results/asap7/vbe_part/base
PART2_ECO = $(PART2_WORK)/results/asap7/vbe_part/eco
PART2_SIGNOFF = $(PART2_WORK)/signoff
PART2_THREADS ?= $(PART_THREADS)

PART2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/vbe_part_r2/config.mk) \
	WORK_HOME=$(PART2_WORK) \
	NUM_CORES=$(PART2_THREADS) \
	DONT_USE_CELLS='$(PART_DONT_USE)'

# stage inputs
PART2_SETTINGS = $(PART_SETTINGS) flow/vbe_part_r2/config.mk flow/vbe_part_r2/part.mk
PART2_SYNTH_IN = $(PART_SYNTH_IN) flow/vbe_part_r2/config.mk flow/vbe_part_r2/part.mk \
	$(addprefix $(ECO1_SOURCES)/,$(PART_RTL_LIST))
PART2_FLOORPLAN_IN = $(filter-out flow/vbe_part/outline.tcl,$(PART_FLOORPLAN_IN)) $(PART2_SETTINGS) \
	flow/vbe_part_r2/outline.tcl
PART2_PLACE_IN = $(PART_PLACE_IN) $(PART2_SETTINGS) flow/vbe_part_r2/global_place_post.tcl \
	flow/common/spare_cells.tcl
PART2_CTS_IN = $(PART_CTS_IN) $(PART2_SETTINGS) flow/vbe_part_r2/post_cts.tcl flow/common/scan_order.tcl \
	flow/common/register_mean.tcl
PART2_ROUTE_IN = $(PART2_SETTINGS) flow/vbe_part_r2/global_route_pre.tcl
PART2_ECO_IN = $(PART_ECO_IN) $(PART2_SETTINGS)
PART2_FINAL_IN = $(PART2_SETTINGS)

# A stage runs again when the hash of its inputs and of the stage before it
# changes.
define part2_stage
	@mkdir -p $(PART2_WORK)
	@hash=$$(cat $(2) $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(PART2_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "vbe_part 2.0 $(1): up to date"; \
	else \
	  rm -f $(PART2_WORK)/$(1).stamp && \
	  $(4) && \
	  echo $$hash > $(PART2_WORK)/$(1).stamp; \
	fi
endef

.PHONY: part2-synth part2-floorplan part2-place part2-cts part2-grt part2-route part2-final part2-eco

part2-synth: eco1-sources
	$(call part2_stage,synth,$(PART2_SYNTH_IN),,\
	  $(PART2_ORFS) clean_synth && \
	  $(PART2_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(PART2_RESULTS)/1_2_yosys.v $(PART2_WORK)/synth.v)

part2-floorplan: part2-synth
	$(call part2_stage,floorplan,$(PART2_FLOORPLAN_IN),$(PART2_WORK)/synth.stamp,\
	  $(PART2_ORFS) clean_floorplan && \
	  rm -f $(PART2_WORK)/outline.mk && \
	  $(PART2_ORFS) OUTLINE_ODB=$(PART2_RESULTS)/1_synth.odb run RUN_SCRIPT=$(abspath flow/vbe_part_r2/outline.tcl) && \
	  test -s $(PART2_WORK)/outline.mk && \
	  $(PART2_ORFS) do-floorplan)

part2-place: part2-floorplan
	$(call part2_stage,place,$(PART2_PLACE_IN),$(PART2_WORK)/floorplan.stamp,\
	  $(PART2_ORFS) clean_place && \
	  $(PART2_ORFS) do-place && \
	  cp $(PART2_RESULTS)/3_place.odb $(PART2_WORK)/placed.odb)

part2-cts: part2-place
	$(call part2_stage,cts,$(PART2_CTS_IN),$(PART2_WORK)/place.stamp,\
	  $(PART2_ORFS) clean_cts && \
	  $(PART2_ORFS) do-cts && \
	  cp $(PART2_RESULTS)/4_cts.odb $(PART2_WORK)/cts.odb)

part2-grt: part2-cts
	$(call part2_stage,grt,$(PART2_ROUTE_IN),$(PART2_WORK)/cts.stamp,\
	  $(PART2_ORFS) clean_route && \
	  $(PART2_ORFS) do-grt)

part2-route: part2-grt
	$(call part2_stage,route,$(PART2_ROUTE_IN),$(PART2_WORK)/grt.stamp,\
	  rm -f $(PART2_RESULTS)/5_2_* $(PART2_RESULTS)/5_3_* $(PART2_RESULTS)/5_route.* && \
	  $(PART2_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(PART2_RESULTS)/5_route.odb $(PART2_WORK)/routed.odb)

part2-final: part2-route
	$(call part2_stage,final,$(PART2_FINAL_IN),$(PART2_WORK)/route.stamp,\
	  rm -rf $(PART2_SIGNOFF) $(PART2_RESULTS)/6_* && \
	  $(PART2_ORFS) do-finish && \
	  $(PART2_ORFS) do-gds && \
	  mkdir -p $(PART2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(PART2_RESULTS)/6_final.$$kind $(PART2_SIGNOFF)/final.$$kind || exit 1; done)

# ECO on the final database, with release 1.1's ECO scripts and settings
# but two:
#   VBE_ECO_EDGE_KEEPOUT=0   the SRAM clock buffers are already off the
#                            outer rows (post_cts.tcl)
#   VBE_ECO_SETUP_MARGIN=15  setup repaired to +15 ps on the final report's
#                            parasitics: at 0, the repaired paths came to
#                            +2.1 ps after routing (run RH2), under the
#                            specification's +10 ps
PART2_ECO_SETTINGS = $(PART_ECO_SETTINGS) VBE_ECO_EDGE_KEEPOUT=0 VBE_ECO_SETUP_MARGIN=15
part2-eco: part2-final
	$(call part2_stage,eco,$(PART2_ECO_IN),$(PART2_WORK)/final.stamp,\
	  rm -rf $(PART2_ECO) && mkdir -p $(PART2_ECO) && \
	  $(PART2_ORFS) FLOW_VARIANT=eco $(PART2_ECO_SETTINGS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	    VBE_ECO_ODB=$(PART2_RESULTS)/6_final.odb VBE_ECO_SDC=$(PART2_RESULTS)/6_final.sdc \
	    VBE_ECO_SPEF=$(PART2_RESULTS)/6_final.spef && \
	  test -s $(PART2_ECO)/6_0_eco.odb && \
	  $(PART2_ORFS) FLOW_VARIANT=eco $(PART2_ECO_SETTINGS) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=eco_route && \
	  test -s $(PART2_ECO)/6_1_fill.odb && \
	  cp $(PART2_ECO)/6_1_fill.sdc $(PART2_ECO)/6_final.sdc && \
	  $(PART2_ORFS) FLOW_VARIANT=eco do-6_report && \
	  $(PART2_ORFS) FLOW_VARIANT=eco do-gds && \
	  rm -rf $(PART2_SIGNOFF) && mkdir -p $(PART2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(PART2_ECO)/6_final.$$kind $(PART2_SIGNOFF)/final.$$kind || exit 1; done)

# partition views for the top, as release 1.1 writes them (views.mk)
PART2_VIEWS = $(PART2_WORK)/views
PART2_BUILD_VIEWS = $(PART2_WORK)/views_build
PART2_VIEWS_IN = $(PART_VIEWS_IN) $(PART2_SETTINGS)

# $(1) stamp name, $(2) database, $(3) stamp of the stage it reads, $(4) folder
define part2_views_recipe
	$(call part2_stage,$(1),$(PART2_VIEWS_IN),$(3),\
	  rm -rf $(4) && mkdir -p $(4) && \
	  $(PART2_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(2) VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_slow VBE_VIEWS_CORNER=WC \
	    VBE_VIEWS_LIBRARY=vbe_part_slow VBE_VIEWS_LIB=$(4)/vbe_part_slow.lib \
	    VBE_VIEWS_INSERTION=$(4)/vbe_part_slow.insertion VBE_VIEWS_LEF=$(4)/vbe_part.lef && \
	  $(PART2_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(2) VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_typical VBE_VIEWS_CORNER=TC \
	    VBE_VIEWS_LIBRARY=vbe_part_typical VBE_VIEWS_LIB=$(4)/vbe_part_typical.lib \
	    VBE_VIEWS_INSERTION=$(4)/vbe_part_typical.insertion && \
	  $(PART2_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(2) VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_fast VBE_VIEWS_CORNER=BC \
	    VBE_VIEWS_LIBRARY=vbe_part_fast VBE_VIEWS_LIB=$(4)/vbe_part_fast.lib \
	    VBE_VIEWS_INSERTION=$(4)/vbe_part_fast.insertion && \
	  test -s $(4)/vbe_part.lef -a -s $(4)/vbe_part_slow.lib -a \
	    -s $(4)/vbe_part_typical.lib -a -s $(4)/vbe_part_fast.lib -a \
	    -s $(4)/vbe_part_slow.insertion -a -s $(4)/vbe_part_fast.insertion)
endef

.PHONY: part2-views part2-build-views part2-place-views

# views of the partition after its ECO, which the top's ECO stage, sign-off
# and the hand-off read
part2-views: part2-eco
	$(call part2_views_recipe,views,$(PART2_ECO)/6_final.odb,$(PART2_WORK)/eco.stamp,$(PART2_VIEWS))

# views of the routed partition, which the top is built against
part2-build-views: part2-final
	$(call part2_views_recipe,views_build,$(PART2_RESULTS)/6_final.odb,$(PART2_WORK)/final.stamp,$(PART2_BUILD_VIEWS))

# views of the placed partition, for the top's synthesis in CI
PART2_PLACE_VIEWS = $(PART2_WORK)/views_place
part2-place-views: part2-place
	$(call part2_views_recipe,views_place,$(PART2_RESULTS)/3_place.odb,$(PART2_WORK)/place.stamp,$(PART2_PLACE_VIEWS))

.PHONY: part2-check part2-check-legal part2-spares

# floorplan and scan targets of the placed database, against the settings
# that release 2.0 keeps from release 1.1
part2-check: part2-place
	openroad -exit -no_init -no_splash \
	  -python scripts/check_floorplan.py -- $(PART2_WORK)/placed.odb flow/vbe_part/config.mk

part2-check-legal: part2-place
	DB=$(PART2_WORK)/placed.odb openroad -exit -no_init -no_splash scripts/check_legal.tcl

# a setting of the release 2.0 configuration
part2_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/vbe_part_r2/config.mk \
  --eval 'print: ; @echo $$($(1))' print)

# spare cells of a placed or routed database (PART2_SPARE_DB)
PART2_SPARE_DB ?= $(PART2_WORK)/placed.odb
part2-spares: part2-place
	SPARE_ODB=$(PART2_SPARE_DB) SPARE_REACH=$(call part2_setting,VBE_SPARE_REACH) \
	  SPARE_MIX='$(call part2_setting,VBE_SPARE_MIX)' SPARE_LIST=$(PART2_WORK)/spares.csv \
	  openroad -exit -no_init -no_splash scripts/spare_check.tcl
