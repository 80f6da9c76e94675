# Saaremaa-RAST build and check targets. Results go to build/.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model cases bench bench-partition clean

all: ci

# MODEL AND CASES
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# RTL AND TESTBENCH
bench:
	$(SIGNOFF) run signoff/rast_top.toml --only lock,design,bench --out build/signoff-ci-top-bench

bench-partition:
	$(SIGNOFF) run signoff/rast_partition.toml --only lock,design,bench --out build/signoff-ci-part-bench

# FLOW STAGES
-include flow/rast_partition/rules.mk
-include flow/rast_top/rules.mk

# CONTINUOUS INTEGRATION
ci: model bench bench-partition part-place part-check-placed part-early part-check-floorplan top-early-synth

clean:
	rm -rf build/*
