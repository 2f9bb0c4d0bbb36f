# ECO 1's sources (release 1.1), included from the root Makefile
#
# Release 1.0's sources stay as they are. ECO 1's RTL and bench changes are
# patches applied to a copy under build/vbe_top_eco1/src, which release 2.0's
# partition is built from and release 1.2's patches start from. The metal
# change that made release 1.1's top from release 1.0's is kept outside the
# build, in eco/release_1_1.

ECO1_WORK := $(abspath build/vbe_top_eco1)
ECO1_SOURCES = $(ECO1_WORK)/src
ECO1_RESULTS = $(TOP_WORK)/results/asap7/vbe_top/eco1
ECO1_SIGNOFF = $(ECO1_WORK)/signoff
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco1-sources

# A stage of the ECO runs again when the hash of its inputs changes.
define eco1_stage
	@mkdir -p $(ECO1_WORK)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(ECO1_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "vbe_top ECO 1 $(1): up to date"; \
	else \
	  rm -f $(ECO1_WORK)/$(1).stamp && \
	  $(3) && \
	  echo $$hash > $(ECO1_WORK)/$(1).stamp; \
	fi
endef

# patched copies of the RTL and the bench
ECO1_SOURCES_IN = eco/eco.mk $(ECO1_PATCHES) $(wildcard rtl/*.sv) tb/vbe_tb.sv
eco1-sources:
	$(call eco1_stage,sources,$(ECO1_SOURCES_IN),\
	  rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES) && \
	  cp -r rtl tb $(ECO1_SOURCES)/ && \
	  for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done)
