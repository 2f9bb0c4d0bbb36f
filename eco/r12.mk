# Release 1.2's sources: release 1.1's RTL and bench with the top's reset,
# handshake and sender repairs. Included from the root Makefile.
#
# The repairs are patches applied after ECO 1's to a copy under build/r12/src,
# which release 2.0's top is built from (flow/vbe_top_r2) and its sign-off
# configuration reads (designs/vbe_top_r12.json).

R12_WORK := $(abspath build/r12)
R12_SOURCES = $(R12_WORK)/src
R12_PATCHES = eco/rtl.patch eco/tb.patch eco/r12_rtl.patch eco/r12_tb.patch

.PHONY: r12-sources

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
