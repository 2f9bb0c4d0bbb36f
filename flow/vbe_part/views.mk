# vbe_part views, included from part.mk

# Partition views for the top: the abstract and one Liberty file a corner,
# each corner in an openroad session of its own, written from one stage
# (place, cts, route, final or eco). Two sets are written:
#   PART_BUILD_VIEWS (stage PART_BUILD_VIEWS_STAGE, the routed partition's
#     final report by default): the top is synthesized, placed, clocked and
#     routed against them, so that the top's layout does not wait for the
#     partition's ECO;
#   PART_VIEWS (stage PART_VIEWS_STAGE, the partition after its ECO by
#     default): the top's ECO stage times and repairs the routed top
#     against them, and sign-off, flat timing and the hand-off read them.
PART_VIEWS_STAGE ?= eco
PART_BUILD_VIEWS_STAGE ?= final
PART_VIEWS_ODB_place = 3_place.odb
PART_VIEWS_ODB_cts = 4_cts.odb
PART_VIEWS_ODB_route = 5_route.odb
PART_VIEWS_ODB_final = 6_final.odb
PART_VIEWS_ODB_eco = 6_final.odb
PART_VIEWS_RESULTS_place = $(PART_RESULTS)
PART_VIEWS_RESULTS_cts = $(PART_RESULTS)
PART_VIEWS_RESULTS_route = $(PART_RESULTS)
PART_VIEWS_RESULTS_final = $(PART_RESULTS)
PART_VIEWS_RESULTS_eco = $(PART_ECO)
PART_VIEWS = $(PART_WORK)/views
PART_BUILD_VIEWS = $(PART_WORK)/views_build
PART_VIEWS_IN = $(PART_SETTINGS) flow/vbe_part/views.mk constraints/vbe_part.sdc \
	flow/vbe_part/views.sdc flow/vbe_part/views.tcl flow/common/wire_rc.tcl

# $(1) stamp name, $(2) stage, $(3) folder
define part_views_recipe
	$(call part_stage,$(1),$(PART_VIEWS_IN),$(PART_WORK)/$(2).stamp,\
	  rm -rf $(3) && mkdir -p $(3) && \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(PART_VIEWS_RESULTS_$(2))/$(PART_VIEWS_ODB_$(2)) \
	    VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_slow VBE_VIEWS_CORNER=WC \
	    VBE_VIEWS_LIBRARY=vbe_part_slow VBE_VIEWS_LIB=$(3)/vbe_part_slow.lib \
	    VBE_VIEWS_INSERTION=$(3)/vbe_part_slow.insertion \
	    VBE_VIEWS_LEF=$(3)/vbe_part.lef && \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(PART_VIEWS_RESULTS_$(2))/$(PART_VIEWS_ODB_$(2)) \
	    VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_typical VBE_VIEWS_CORNER=TC \
	    VBE_VIEWS_LIBRARY=vbe_part_typical VBE_VIEWS_LIB=$(3)/vbe_part_typical.lib \
	    VBE_VIEWS_INSERTION=$(3)/vbe_part_typical.insertion && \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	    VBE_VIEWS_ODB=$(PART_VIEWS_RESULTS_$(2))/$(PART_VIEWS_ODB_$(2)) \
	    VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc) \
	    RUN_LOG_NAME_STEM=$(1)_fast VBE_VIEWS_CORNER=BC \
	    VBE_VIEWS_LIBRARY=vbe_part_fast VBE_VIEWS_LIB=$(3)/vbe_part_fast.lib \
	    VBE_VIEWS_INSERTION=$(3)/vbe_part_fast.insertion && \
	  test -s $(3)/vbe_part.lef -a -s $(3)/vbe_part_slow.lib -a \
	    -s $(3)/vbe_part_typical.lib -a -s $(3)/vbe_part_fast.lib -a \
	    -s $(3)/vbe_part_slow.insertion -a -s $(3)/vbe_part_fast.insertion)
endef

.PHONY: part-views part-build-views

part-views: part-$(PART_VIEWS_STAGE)
	$(call part_views_recipe,views,$(PART_VIEWS_STAGE),$(PART_VIEWS))

part-build-views: part-$(PART_BUILD_VIEWS_STAGE)
	$(call part_views_recipe,views_build,$(PART_BUILD_VIEWS_STAGE),$(PART_BUILD_VIEWS))
