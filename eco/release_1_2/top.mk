# Release 1.2's own top flow: release 1.0's top stages on the repaired RTL,
# in build/r12, with release 1.2's ECO rounds. Not part of the build:
# release 2.0's top (flow/vbe_top_r2) carries the same RTL, and these files
# are kept as they ran at commit 4e4a603, from where they were (eco/r12.mk
# after its sources target, eco/r12_skew.mk, eco/r12_*.tcl, eco/r12_part_views,
# scripts/signoff_r12.sh, signoff/vbe_top_r12.toml); see README.rst here.

R12_TOP_WORK = $(R12_WORK)/vbe_top
R12_TOP_THREADS ?= $(NUM_THREADS)

.PHONY: r12-top-synth r12-top-floorplan r12-top-place r12-top-cts \
	r12-top-grt r12-top-route r12-top-final r12-top-eco r12-top-eco2 r12-top-eco3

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

# The top is placed, clocked and routed against release 1.1's partition
# views as committed in eco/r12_part_views (the files that make
# part-build-views writes from the routed partition), so that the top's flow
# need not wait for the partition's, which it repeats byte for byte. make
# r12-part-views-check compares the two sets once the partition is built.
R12_PART_VIEWS := $(abspath eco/r12_part_views)
R12_PART_VIEW_FILES = vbe_part.lef vbe_part_slow.lib vbe_part_typical.lib vbe_part_fast.lib \
	vbe_part_slow.insertion vbe_part_typical.insertion vbe_part_fast.insertion

# TOP_SYNTH_IN is expanded in this make, where TOP_PART_VIEWS is still the
# build's, so it names the committed slow view itself (R12_SYNTH_PART_LIB).
# The partition's built views appear while the top is being laid out, and no
# stage of the top may hash them: make r12-inputs-check.
R12_SYNTH_PART_LIB = $(R12_PART_VIEWS)/vbe_part_slow.lib
R12_TOP_ARGS = TOP_WORK=$(R12_TOP_WORK) TOP_THREADS=$(R12_TOP_THREADS) \
	TOP_PART_VIEWS=$(R12_PART_VIEWS) \
	TOP_ECO_SETTINGS='$(R12_ECO_SETTINGS)' \
	VERILOG_FILES='$(addprefix $(R12_SOURCES)/rtl/,$(VBE_TOP_RTL))' \
	TOP_SYNTH_IN='$(TOP_SETTINGS) eco/r12.mk eco/rtl.patch eco/r12_rtl.patch $(addprefix rtl/,$(VBE_TOP_RTL)) \
	  constraints/vbe_top.sdc $(R12_SYNTH_PART_LIB) flow/vbe_top/scan_swap.tcl flow/common/scan_swap.tcl'

R12_TOP_STAGES = synth floorplan place cts grt route final eco eco2 eco3
$(addprefix r12-top-,$(R12_TOP_STAGES)): r12-top-%: r12-sources
	$(MAKE) --no-print-directory top-$* $(R12_TOP_ARGS)

# The committed views against the ones that the partition's flow writes
# (R12_VIEWS_BUILT, default the build's): every file byte for byte.
R12_VIEWS_BUILT ?= $(PART_BUILD_VIEWS)
.PHONY: r12-part-views-check r12-part-views-selftest
r12-part-views-check:
	@status=0; \
	for file in $(R12_PART_VIEW_FILES); do \
	  if [ ! -s $(R12_PART_VIEWS)/$$file ]; then \
	    echo "FAIL release 1.2 partition views: no committed $$file"; status=1; \
	  elif [ ! -s $(R12_VIEWS_BUILT)/$$file ]; then \
	    echo "FAIL release 1.2 partition views: no $(R12_VIEWS_BUILT)/$$file"; status=1; \
	  elif cmp -s $(R12_PART_VIEWS)/$$file $(R12_VIEWS_BUILT)/$$file; then \
	    echo "PASS release 1.2 partition views: $$file equal"; \
	  else \
	    echo "FAIL release 1.2 partition views: $$file differs from $(R12_VIEWS_BUILT)/$$file"; status=1; \
	  fi; \
	done; \
	exit $$status

# The check on bad inputs: one view changed by one digit, one missing
R12_VIEWS_SELFTEST = build/r12/views_selftest
r12-part-views-selftest:
	@rm -rf $(R12_VIEWS_SELFTEST) && mkdir -p $(R12_VIEWS_SELFTEST)/changed $(R12_VIEWS_SELFTEST)/missing
	@cp $(addprefix $(R12_PART_VIEWS)/,$(R12_PART_VIEW_FILES)) $(R12_VIEWS_SELFTEST)/changed/
	@cp $(addprefix $(R12_PART_VIEWS)/,$(R12_PART_VIEW_FILES)) $(R12_VIEWS_SELFTEST)/missing/
	@sed -i '0,/[0-9]/s/[0-9]/x/' $(R12_VIEWS_SELFTEST)/changed/vbe_part_fast.lib
	@rm $(R12_VIEWS_SELFTEST)/missing/vbe_part.lef
	@for case in changed:'vbe_part_fast.lib differs' missing:'no .*vbe_part.lef'; do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  if $(MAKE) --no-print-directory r12-part-views-check R12_VIEWS_BUILT=$(R12_VIEWS_SELFTEST)/$$name \
	      > $(R12_VIEWS_SELFTEST)/$$name.log 2>&1; then \
	    echo "FAIL selftest views_$$name: the check passed a bad input"; exit 1; \
	  elif grep -q "$$want" $(R12_VIEWS_SELFTEST)/$$name.log; then \
	    echo "PASS selftest views_$$name: failed as it should ($$want)"; \
	  else \
	    echo "FAIL selftest views_$$name: no '$$want' in $(R12_VIEWS_SELFTEST)/$$name.log"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory r12-part-views-check R12_VIEWS_BUILT=$(R12_PART_VIEWS) > $(R12_VIEWS_SELFTEST)/same.log \
	  && echo "PASS selftest views_same: the committed views equal themselves"

# The top's stages up to its final one, as make would run them (make -n):
# none may name a view that the partition's flow writes, since the top is
# laid out while the partition's chain writes them. The self-test gives
# synthesis the built slow view, and the check must fail.
.PHONY: r12-inputs-check r12-inputs-selftest
r12-inputs-check:
	@out=$$($(MAKE) --no-print-directory -n r12-top-final R12_SYNTH_PART_LIB='$(R12_SYNTH_PART_LIB)' 2>&1) || \
	  { echo "FAIL release 1.2 top inputs: make -n r12-top-final failed"; exit 1; }; \
	hits=$$(printf '%s\n' "$$out" | grep -E '^hash=' | grep -oE '$(PART_BUILD_VIEWS)/[^ ]*|$(PART_VIEWS)/[^ ]*' | sort -u); \
	stages=$$(printf '%s\n' "$$out" | grep -cE '^hash='); \
	if [ "$$stages" -lt 7 ]; then echo "FAIL release 1.2 top inputs: $$stages stage hashes in make -n, want 7"; exit 1; fi; \
	if [ -n "$$hits" ]; then echo "FAIL release 1.2 top inputs: a stage hashes $$hits"; exit 1; fi; \
	echo "PASS release 1.2 top inputs: $$stages stage hashes, none names the partition's built views"

r12-inputs-selftest:
	@mkdir -p build
	@if $(MAKE) --no-print-directory r12-inputs-check R12_SYNTH_PART_LIB='$$(TOP_PART_LIB_SLOW)' > build/r12_inputs_selftest.log 2>&1; then \
	  echo "FAIL selftest inputs_built_view: the check passed a stage that hashes the built view"; exit 1; \
	elif grep -q 'a stage hashes .*views_build/vbe_part_slow.lib' build/r12_inputs_selftest.log; then \
	  echo "PASS selftest inputs_built_view: failed as it should"; \
	else \
	  echo "FAIL selftest inputs_built_view: no finding in build/r12_inputs_selftest.log"; exit 1; \
	fi
