# The top's second ECO round of release 2.0, included from the root Makefile
# after flow/vbe_top_r2/eco_skew.mk
#
# The round reads the skew round's database (make top2-skew). Its edit step
# (flow/vbe_top_r2/eco_leaves.tcl) cuts register leaves wider than
# TOP2_LEAF_SPAN um whose clock pins are over the slew limit, then makes
# flow/common/eco.tcl's edit; its route starts again from the edited
# database as the skew round's does.
TOP2_LEAF_SPAN = 60
TOP2_LEAVES_IN = $(TOP2_SKEW_IN) flow/vbe_top_r2/eco_leaves.mk flow/vbe_top_r2/eco_leaves.tcl

.PHONY: top2-leaves

TOP2_LEAVES = $(TOP2_WORK)/results/asap7/vbe_top/leaves
top2-leaves: top2-skew
	$(call top2_stage,leaves,$(TOP2_LEAVES_IN),$(TOP2_WORK)/skew.stamp,\
	  rm -rf $(TOP2_LEAVES) && mkdir -p $(TOP2_LEAVES) && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=leaves VBE_ECO_CLOCK_SPAN=$(TOP2_LEAF_SPAN) \
	    run RUN_SCRIPT=$(abspath flow/vbe_top_r2/eco_leaves.tcl) \
	    VBE_ECO_ODB=$(TOP2_SKEW)/6_final.odb VBE_ECO_SDC=$(TOP2_SKEW)/6_final.sdc \
	    VBE_ECO_SPEF=$(TOP2_SKEW)/6_final.spef && \
	  test -s $(TOP2_LEAVES)/6_0_eco.odb && \
	  attempt=1 && \
	  until $(TOP2_ECO_ORFS) FLOW_VARIANT=leaves VBE_ECO_ROUTE_PASSES=64 \
	      run RUN_SCRIPT=$(abspath flow/common/eco_route_restart.tcl) RUN_LOG_NAME_STEM=eco_route_$$attempt; do \
	    test $$attempt -lt 4 && test -s $(TOP2_LEAVES)/6_0_eco_access.txt || exit 1; \
	    attempt=$$((attempt + 1)); \
	  done && \
	  test -s $(TOP2_LEAVES)/6_1_fill.odb && \
	  cp $(TOP2_LEAVES)/6_1_fill.sdc $(TOP2_LEAVES)/6_final.sdc && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=leaves do-6_report && \
	  $(TOP2_ECO_ORFS) FLOW_VARIANT=leaves do-gds && \
	  rm -rf $(TOP2_SIGNOFF) && mkdir -p $(TOP2_SIGNOFF) && \
	  for kind in odb gds v spef sdc; do cp $(TOP2_LEAVES)/6_final.$$kind $(TOP2_SIGNOFF)/final.$$kind || exit 1; done)
