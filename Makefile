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

# reference model
model:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

# testbench on the RTL, through sign-off
bench:
	signoff run signoff/vbe_top.toml --only lock,design,bench --out build/signoff/bench

# both levels to GDS, the sign-off command and our own checks
signoff:
	bash scripts/signoff.sh

# the README's test command
test ci:
	bash scripts/ci.sh

clean:
	rm -rf build/vbe_part build/vbe_top build/signoff
