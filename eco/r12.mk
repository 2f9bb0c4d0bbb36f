# Release 1.2: release 1.1 with the top's reset, handshake and sender repairs,
# laid out in a new run of the top on release 1.1's partition. Included from
# the root Makefile.
#
# Release 1.1's sources, patches and flow files stay as they are. The
# repairs are patches applied after ECO 1's to a copy, and the top is built
# by release 1.0's top flow with that copy's RTL, in a folder of its own.

R12_WORK := $(abspath build/r12)
R12_SOURCES = $(R12_WORK)/src
R12_PATCHES = eco/rtl.patch eco/tb.patch eco/r12_rtl.patch eco/r12_tb.patch
R12_TOP_WORK = $(R12_WORK)/vbe_top
R12_TOP_THREADS ?= $(NUM_THREADS)

.PHONY: r12-sources r12-top-synth r12-top-floorplan r12-top-place r12-top-cts \
	r12-top-grt r12-top-route r12-top-final r12-top-eco r12-top-eco2 r12-top-eco3

R12_SOURCES_IN = eco/r12.mk $(R12_PATCHES) $(wildcard rtl/*.sv) tb/vbe_tb.sv
r12-sources:
	@mkdir -p $(R12_WORK)
	@hash=$$(cat $(R12_SOURCES_IN) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(R12_WORK)/sources.stamp 2>/dev/null)" ]; then \
	  echo "release 1.2 sources: up to date"; \
	else \
	  rm -f $(R12_WORK)/sources.stamp && \
	  rm -rf $(R12_SOURCES) && mkdir -p $(R12_SOURCES) && \
	  cp -r rtl tb $(R12_SOURCES)/ && \
	  for patch in $(R12_PATCHES); do \
	    patch -d $(R12_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  echo $$hash > $(R12_WORK)/sources.stamp; \
	fi

# The top's stages of release 1.0 on the patched RTL. Synthesis removes the
# RTL's assertions (chformal -remove) and the copies that only they read.
# The ECO rounds' detailed route may take as many passes as the top's own
# detailed route (64) instead of release 1.0's 8. In the first run of release
# 1.2's first round (run R3), a new cell took the last access point of a
# neighbour's scan input, the router started again over the whole block
# (eco_route.tcl) and stopped after its eighth pass with 33 markers on M2 in
# the centre, unchanged over its last three passes; later passes rip up
# with higher costs. Passes after the last marker is gone are not run.
R12_ECO_SETTINGS = $(patsubst VBE_ECO_ROUTE_PASSES=%,VBE_ECO_ROUTE_PASSES=64,$(TOP_ECO_SETTINGS))

# The ECO rounds' route step (eco/r12_eco_route.tcl) starts again from the
# edited database, up to four times, while each attempt lists a neighbour
# whose pin lost its last access point. Release 1.0's round otherwise, so
# its files stay as they are.
ifeq ($(TOP_WORK),$(R12_TOP_WORK))
TOP_ECO_IN += eco/r12_eco_route.tcl
define top_eco_round
	  rm -rf $(2) && mkdir -p $(2) && \
	  $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) $(4) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	    VBE_ECO_ODB=$(3)/6_final.odb VBE_ECO_SDC=$(3)/6_final.sdc \
	    VBE_ECO_SPEF=$(3)/6_final.spef && \
	  test -s $(2)/6_0_eco.odb && \
	  attempt=1 && \
	  until $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/r12_eco_route.tcl) \
	      RUN_LOG_NAME_STEM=eco_route_$$attempt; do \
	    test $$attempt -lt 4 && test -s $(2)/6_0_eco_access.txt || exit 1; \
	    attempt=$$((attempt + 1)); \
	  done && \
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
endif

R12_TOP_ARGS = TOP_WORK=$(R12_TOP_WORK) TOP_THREADS=$(R12_TOP_THREADS) \
	TOP_ECO_SETTINGS='$(R12_ECO_SETTINGS)' \
	VERILOG_FILES='$(addprefix $(R12_SOURCES)/rtl/,$(VBE_TOP_RTL))' \
	TOP_SYNTH_IN='$(TOP_SETTINGS) eco/r12.mk eco/rtl.patch eco/r12_rtl.patch $(addprefix rtl/,$(VBE_TOP_RTL)) \
	  constraints/vbe_top.sdc $(TOP_PART_LIB_SLOW) flow/vbe_top/scan_swap.tcl flow/common/scan_swap.tcl'

R12_TOP_STAGES = synth floorplan place cts grt route final eco eco2 eco3
$(addprefix r12-top-,$(R12_TOP_STAGES)): r12-top-%: r12-sources
	$(MAKE) --no-print-directory top-$* $(R12_TOP_ARGS)
