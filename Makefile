# Shetland-VBE build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8

.PHONY: all test ci model bench early signoff clean

all: signoff

# per-level flows
include flow/vbe_part/part.mk
include flow/vbe_top/top.mk
include scripts/checks.mk
include scripts/sram_views.mk
include eco/eco.mk
include eco/r12.mk
include flow/vbe_part_r2/part.mk
include flow/vbe_top_r2/top.mk
include flow/vbe_top_r2/eco_skew.mk

# reference model
model:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

# testbench on the RTL, through sign-off
bench:
	signoff run signoff/vbe_top.toml --only lock,design,bench --out build/signoff/bench

# release 2.0: both levels to GDS through their ECO stages, the sign-off
# command on both, and our own checks
# make signoff SIGNOFF_ARGS=--release [SIGNOFF_RECORD=1] for a release
signoff:
	SIGNOFF_ARGS='$(SIGNOFF_ARGS)' SIGNOFF_RECORD='$(SIGNOFF_RECORD)' bash scripts/signoff_r2.sh

# hand-off views of both levels, each read back once
# make handoff [PART_FINAL=stem] [TOP_FINAL=stem] [HANDOFF=folder]
HANDOFF ?= build/handoff
TYPICAL_LIBERTY = $(call platform_list,TC_NLDM_LIB_FILES) $(SRAM_LIBERTY)

.PHONY: handoff handoff-selftest

handoff:
	bash scripts/handoff.sh --part-final $(PART_FINAL) --top-final $(TOP_FINAL) \
	  --slow-liberty '$(SLOW_LIBERTY)' --typical-liberty '$(TYPICAL_LIBERTY)' \
	  --fast-liberty '$(FAST_LIBERTY)' --out $(HANDOFF)

# Bad copies of the views in $(HANDOFF), which make handoff writes
handoff-selftest:
	bash scripts/handoff_selftest.sh --handoff $(HANDOFF) --slow-liberty '$(SLOW_LIBERTY)' \
	  --out $(HANDOFF)/selftest

# the README's test command
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/vbe_part build/vbe_top build/signoff build/sram_views build/handoff \
	  build/vbe_top_eco1 build/handoff_eco1 build/r2 build/r12 build/handoff_r12
