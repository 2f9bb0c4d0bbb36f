# The top's ECO round of release 2.0 with the core_clk skew repair, included
# from the root Makefile after flow/vbe_top_r2/top.mk
#
# The round is top.mk's ECO round on the final database with
# flow/vbe_top_r2/eco_skew.tcl as its edit step: the repair of the top's
# register leaves (flow/common/clock_skew.tcl) first, then the edit of
# flow/common/eco.tcl.
#
# TOP2_SKEW_WINDOW: the top's register leaves are kept between these two
# arrivals at SS, in ps from the partitions' mean register arrival (their
# core_clk pins plus the mean insertion beside the slow view, 480.7 ps on
# run T29's final database). There, in flat timing, the partitions'
# registers lay from -32.5 to +53.6 ps about it and the top's from -53.0 to
# +71.0 ps (flat skew 124.0 ps). With the top's registers inside the window
# and the partitions' where they are, flat skew is at most 94 ps against the
# specification's 100.
TOP2_SKEW_WINDOW = -37 57
TOP2_SKEW_IN = $(TOP2_ECO_IN) flow/vbe_top_r2/eco_skew.mk flow/vbe_top_r2/eco_skew.tcl \
	flow/common/clock_skew.tcl flow/common/eco_route_restart.tcl

# The route step starts again from the edited database, up to four times,
# while each attempt lists a neighbour whose pin lost its last access point
# (flow/common/eco_route_restart.tcl). It may take as many passes as the
# top's own detailed route (64); passes after the last marker is gone are
# not run.
.PHONY: top2-skew

TOP2_SKEW = $(TOP2_WORK)/results/asap7/vbe_top/skew
top2-skew: top2-final $(TOP2_FINAL_VIEWS_PREREQUISITE)
	$(call top2_stage,skew,$(TOP2_SKEW_IN),$(TOP2_WORK)/final.stamp,\
	  rm -rf $(TOP2_SKEW) && mkdir -p $(TOP2_SKEW) && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=skew VBE_ECO_CLOCK_WINDOW='$(TOP2_SKEW_WINDOW)' \
	    run RUN_SCRIPT=$(abspath flow/vbe_top_r2/eco_skew.tcl) \
	    VBE_ECO_ODB=$(TOP2_RESULTS)/6_final.odb VBE_ECO_SDC=$(TOP2_RESULTS)/6_final.sdc \
	    VBE_ECO_SPEF=$(TOP2_RESULTS)/6_final.spef && \
	  test -s $(TOP2_SKEW)/6_0_eco.odb && \
	  attempt=1 && \
	  until $(TOP2_ECO_ORFS) FLOW_VARIANT=skew VBE_ECO_ROUTE_PASSES=64 \
	      run RUN_SCRIPT=$(abspath flow/common/eco_route_restart.tcl) RUN_LOG_NAME_STEM=eco_route_$$attempt; do \
	    test $$attempt -lt 4 && test -s $(TOP2_SKEW)/6_0_eco_access.txt || exit 1; \
	    attempt=$$((attempt + 1)); \
	  done && \
	  test -s $(TOP2_SKEW)/6_1_fill.odb && \
	  cp $(TOP2_SKEW)/6_1_fill.sdc $(TOP2_SKEW)/6_final.sdc && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=skew do-6_report && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=skew do-gds && \
	  rm -rf $(TOP2_SIGNOFF) && mkdir -p $(TOP2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(TOP2_SKEW)/6_final.$$kind $(TOP2_SIGNOFF)/final.$$kind || exit 1; done)
