# Saaremaa-RAST build and check targets. Results go to build/.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-top ci-partition ci-flow model cases bench bench-partition mutants clean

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

mutants:
	$(SIGNOFF) run signoff/rast_top.toml --only mutants -j 4 --out build/signoff-ci-top-mutants

# FLOW STAGES
-include flow/rast_partition/rules.mk
-include flow/rast_top/rules.mk

# CONTINUOUS INTEGRATION
# The sign-off runs and the partition flow are independent, so they run side by side.
ci:
	$(MAKE) -j 4 model ci-top ci-partition ci-flow

ci-top: bench mutants

ci-partition: bench-partition

ci-flow: part-check-placed part-early part-check-floorplan top-early-synth

clean:
	rm -rf build/*
