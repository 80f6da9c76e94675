# Saaremaa-RAST build and check targets. Results go to build/.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-top ci-partition ci-flow model cases bench bench-partition mutants xcheck clean \
  signoff signoff-partition signoff-top own-checks flat-timing insertion insertion-partition check-topmetal2 \
  idle-power scan-sim scan-sim-partition scan-sim-top

all: ci

# MODEL AND CASES
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# RTL AND TESTBENCH
bench:
	$(SIGNOFF) run signoff/rast_top.toml --only lock,design,bench,coverage --out build/signoff-ci-top-bench

bench-partition:
	$(SIGNOFF) run signoff/rast_partition.toml --only lock,design,bench,coverage --out build/signoff-ci-part-bench

# Four-state simulation of the RTL in Icarus.
xcheck:
	$(PYTHON) scripts/xcheck.py --out build/xcheck

mutants:
	$(SIGNOFF) run signoff/rast_top.toml --only mutants -j 4 --out build/signoff-ci-top-mutants

# FLOW STAGES
-include flow/rast_partition/rules.mk
-include flow/rast_top/rules.mk
-include flow/handoff/rules.mk
-include formal/rules.mk
-include flow/eco/rules.mk

# CONTINUOUS INTEGRATION
# The sign-off runs and the partition flow are independent, so they run side by side.
ci:
	$(MAKE) -j 4 model ci-top ci-partition ci-flow

ci-top: bench mutants

ci-partition: bench-partition

ci-flow: part-check-placed part-early part-check-floorplan top-early-synth

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off runs and the project's own checks. The partition's views for the top are written from its routed database, one corner a session.
signoff:
	$(MAKE) part-final
	$(MAKE) top-partition-views
	$(MAKE) top-final
	$(MAKE) signoff-partition
	$(MAKE) signoff-top
	$(MAKE) -k own-checks

signoff-partition:
	$(SIGNOFF) run signoff/rast_partition.toml

signoff-top:
	$(SIGNOFF) run signoff/rast_top.toml

own-checks: xcheck flat-timing insertion check-topmetal2 top-check-floorplan part-check-floorplan top-utilization \
  idle-power scan-sim

PART_FINAL = build/part/results/ihp-sg13g2/rast_partition/base
TOP_FINAL = build/top/results/ihp-sg13g2/rast_top/base
FINAL_VIEWS = RAST_TOP_NETLIST=$(TOP_FINAL)/6_final.odb RAST_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
  RAST_PART_NETLIST=$(PART_FINAL)/6_final.odb RAST_PART_SPEF=$(PART_FINAL)/6_final.spef

# Flat timing of both levels in both modes, at the slow and the fast corner.
flat-timing:
	$(FINAL_VIEWS) RAST_FLAT_OUT=build/flat/timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Clock insertion from the clk_core port to every sink of both levels.
insertion:
	$(FINAL_VIEWS) RAST_INSERTION_OUT=build/flat/insertion sta -no_init -no_splash -exit scripts/insertion.tcl

insertion-partition:
	RAST_INSERTION_SCOPE=partition RAST_PART_NETLIST=$(PART_FINAL)/6_final.odb RAST_PART_SPEF=$(PART_FINAL)/6_final.spef \
	  RAST_INSERTION_OUT=build/flat/insertion-partition sta -no_init -no_splash -exit scripts/insertion.tcl

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TOP_FINAL)/6_final.gds $(PART_FINAL)/6_final.gds

# Idle to workload standard-cell power of both levels, from gate-level runs of the testbench.
idle-power:
	$(PYTHON) scripts/idle_power.py --top-netlist $(TOP_FINAL)/6_final.v --top-spef $(TOP_FINAL)/6_final.spef \
	  --sdc $(TOP_FINAL)/6_final.sdc --part-netlist $(PART_FINAL)/6_final.v --part-spef $(PART_FINAL)/6_final.spef \
	  --work build/power/final

# Shift, one capture and unload through every scan chain of the routed netlists.
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition:
	$(PYTHON) scripts/scan_sim.py --top rast_partition --netlist $(PART_FINAL)/6_final.v --work build/scan/part

scan-sim-top:
	$(PYTHON) scripts/scan_sim.py --top rast_top --netlist $(TOP_FINAL)/6_final.odb --netlist $(PART_FINAL)/6_final.v \
	  --work build/scan/top

clean:
	rm -rf build/*
