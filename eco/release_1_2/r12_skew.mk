# Release 1.2's clock skew repair in the top's ECO rounds, included from the
# root Makefile after eco/r12.mk
#
# Each of release 1.2's three ECO rounds runs eco/r12_eco_skew.tcl in place
# of flow/common/eco.tcl: the same edit step with the clock skew repair of
# eco/r12_clock_skew.tcl first. The rounds are otherwise eco/r12.mk's, whose
# recipe is taken as it stands and changed in that script name alone.
#
# R12_SKEW_WINDOW: the top's register leaves are kept between these two
# arrivals at SS, in ps from the partitions' mean register arrival (each
# partition's core_clk pin plus the mean insertion beside its slow view).
# In flat timing of the routed top after its first ECO round (run R9, SS),
# the partitions' registers lay from -39.1 to +48.6 ps about it (aim 486.6
# ps; u_part3 the earliest, u_part1 the latest) and the top's from -55.1 to
# +39.0 ps. With the top's inside -46 to +40 ps, flat skew is at most 94.6
# ps, under the limit of 100, while the partitions' registers stay there:
# the partitions are not changed, and the rounds do not touch the top's
# tree above the partitions' clock pins.
ifeq ($(TOP_WORK),$(R12_TOP_WORK))
R12_SKEW_WINDOW = -46 40
TOP_ECO_IN += eco/r12_skew.mk eco/r12_eco_skew.tcl eco/r12_clock_skew.tcl
$(eval r12_route_round = $(value top_eco_round))
define top_eco_round
$(subst RUN_SCRIPT=$(abspath flow/common/eco.tcl),RUN_SCRIPT=$(abspath eco/r12_eco_skew.tcl) VBE_ECO_CLOCK_WINDOW='$(R12_SKEW_WINDOW)',$(call r12_route_round,$(1),$(2),$(3),$(4)))
endef
endif
