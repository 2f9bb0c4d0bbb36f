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
	flow/common/clock_skew.tcl

.PHONY: top2-skew

TOP2_SKEW = $(TOP2_WORK)/results/asap7/vbe_top/skew
top2-skew: top2-final $(TOP2_FINAL_VIEWS_PREREQUISITE)
	$(call top2_stage,skew,$(TOP2_SKEW_IN),$(TOP2_WORK)/final.stamp,\
	$(subst RUN_SCRIPT=$(abspath flow/common/eco.tcl),RUN_SCRIPT=$(abspath flow/vbe_top_r2/eco_skew.tcl),\
	$(call top2_eco_round,skew,$(TOP2_SKEW),$(TOP2_RESULTS),VBE_ECO_CLOCK_WINDOW='$(TOP2_SKEW_WINDOW)')))
