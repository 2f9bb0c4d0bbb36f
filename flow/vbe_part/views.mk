# vbe_part views, included from part.mk

# Partition views for the top: the abstract and one Liberty file a corner,
# each corner in an openroad session of its own. PART_VIEWS_STAGE names the
# stage that they are written from (place, cts, route, final or eco).
PART_VIEWS_STAGE ?= final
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
PART_VIEWS_IN = $(PART_SETTINGS) flow/vbe_part/views.mk constraints/vbe_part.sdc \
	flow/vbe_part/views.sdc flow/vbe_part/views.tcl flow/common/wire_rc.tcl
PART_VIEWS_RUN = $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/vbe_part/views.tcl) \
	VBE_VIEWS_ODB=$(PART_VIEWS_RESULTS_$(PART_VIEWS_STAGE))/$(PART_VIEWS_ODB_$(PART_VIEWS_STAGE)) \
	VBE_VIEWS_SDC=$(abspath flow/vbe_part/views.sdc)

.PHONY: part-views

part-views: part-$(PART_VIEWS_STAGE)
	$(call part_stage,views,$(PART_VIEWS_IN),$(PART_WORK)/$(PART_VIEWS_STAGE).stamp,\
	  rm -rf $(PART_VIEWS) && mkdir -p $(PART_VIEWS) && \
	  $(PART_VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow VBE_VIEWS_CORNER=WC \
	    VBE_VIEWS_LIBRARY=vbe_part_slow VBE_VIEWS_LIB=$(PART_VIEWS)/vbe_part_slow.lib \
	    VBE_VIEWS_INSERTION=$(PART_VIEWS)/vbe_part_slow.insertion \
	    VBE_VIEWS_LEF=$(PART_VIEWS)/vbe_part.lef && \
	  $(PART_VIEWS_RUN) RUN_LOG_NAME_STEM=views_typical VBE_VIEWS_CORNER=TC \
	    VBE_VIEWS_LIBRARY=vbe_part_typical VBE_VIEWS_LIB=$(PART_VIEWS)/vbe_part_typical.lib \
	    VBE_VIEWS_INSERTION=$(PART_VIEWS)/vbe_part_typical.insertion && \
	  $(PART_VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast VBE_VIEWS_CORNER=BC \
	    VBE_VIEWS_LIBRARY=vbe_part_fast VBE_VIEWS_LIB=$(PART_VIEWS)/vbe_part_fast.lib \
	    VBE_VIEWS_INSERTION=$(PART_VIEWS)/vbe_part_fast.insertion && \
	  test -s $(PART_VIEWS)/vbe_part.lef -a -s $(PART_VIEWS)/vbe_part_slow.lib -a \
	    -s $(PART_VIEWS)/vbe_part_typical.lib -a -s $(PART_VIEWS)/vbe_part_fast.lib -a \
	    -s $(PART_VIEWS)/vbe_part_slow.insertion -a -s $(PART_VIEWS)/vbe_part_fast.insertion)
