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
R12_TOP_ARGS = TOP_WORK=$(R12_TOP_WORK) TOP_THREADS=$(R12_TOP_THREADS) \
	VERILOG_FILES='$(addprefix $(R12_SOURCES)/rtl/,$(VBE_TOP_RTL))' \
	TOP_SYNTH_IN='$(TOP_SETTINGS) eco/r12.mk eco/rtl.patch eco/r12_rtl.patch $(addprefix rtl/,$(VBE_TOP_RTL)) \
	  constraints/vbe_top.sdc $(TOP_PART_LIB_SLOW) flow/vbe_top/scan_swap.tcl flow/common/scan_swap.tcl'

R12_TOP_STAGES = synth floorplan place cts grt route final eco eco2 eco3
$(addprefix r12-top-,$(R12_TOP_STAGES)): r12-top-%: r12-sources
	$(MAKE) --no-print-directory top-$* $(R12_TOP_ARGS)
