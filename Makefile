# Saaremaa-RAST build and check targets. Results go to build/.

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-top ci-partition ci-flow model cases bench bench-partition mutants xcheck clean \
  signoff signoff-partition signoff-top own-checks flat-timing model-timing insertion insertion-partition check-topmetal2 \
  idle-power scan-sim scan-sim-partition scan-sim-top own-checks-eco signoff-partition-eco signoff-top-eco \
  gate-check gate-check-synth gate-check-rtl ci-fifo signoff-top-fifo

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
	$(SIGNOFF) run signoff/rast_top.toml --only mutants -j 8 --out build/signoff-ci-top-mutants

# FLOW STAGES
-include flow/rast_partition/rules.mk
-include flow/rast_top/rules.mk
-include flow/handoff/rules.mk
-include formal/rules.mk
-include flow/eco/rules.mk
-include flow/eco/fifo.mk

# CONTINUOUS INTEGRATION
# The sign-off runs, the FIFO_LEVEL build's bench and the partition flow are independent, so they
# run side by side.
ci:
	$(MAKE) -j 5 model ci-top ci-partition ci-flow ci-fifo

ci-top: bench mutants

ci-partition: bench-partition

ci-fifo: bench-fifo

ci-flow: part-check-placed part-check-spares part-early part-check-floorplan top-early-synth

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off runs and the project's own checks. The partition's views for the top are written from its routed database, one corner a session.
# The FIFO_LEVEL change then goes into the frozen top by ECO (flow/eco/fifo.mk), and the ECO of the
# late kit update starts from the frozen partition and that top.
# The steps form a graph: the partition's sign-off and its ECO run beside the top's flow, on cores of their own (top flow 0-7, ECO 8-11, sign-off runs 12-14).
# Under -k a failed branch leaves the others running, and the run still ends in failure.
signoff:
	$(MAKE) -k -j 3 signoff-steps

SO_STEPS = so-part-final so-views so-top-final so-signoff-partition so-signoff-top so-own-checks \
  so-fifo-synth so-top-fifo so-signoff-top-fifo so-own-checks-fifo \
  so-part-eco so-top-eco so-signoff-partition-eco so-signoff-top-eco so-own-checks-eco
.PHONY: signoff-steps $(SO_STEPS)
signoff-steps: so-signoff-partition so-signoff-top so-own-checks so-signoff-top-fifo so-own-checks-fifo \
  so-signoff-partition-eco so-signoff-top-eco so-own-checks-eco
so-part-final:
	$(MAKE) part-final
so-views: so-part-final
	$(MAKE) top-partition-views
so-top-final: so-views
	$(MAKE) top-final
so-signoff-partition: so-part-final
	$(MAKE) signoff-partition
so-signoff-top: so-top-final
	$(MAKE) signoff-top
so-own-checks: so-top-final
	$(MAKE) -k own-checks
so-fifo-synth: so-views
	$(MAKE) fifo-synth
so-top-fifo: so-top-final so-fifo-synth
	$(MAKE) top-fifo
so-signoff-top-fifo: so-top-fifo
	$(MAKE) signoff-top-fifo
so-own-checks-fifo: so-top-fifo
	$(MAKE) -k own-checks-fifo
so-part-eco: so-part-final
	$(MAKE) part-eco
so-top-eco: so-top-fifo so-part-eco
	$(MAKE) top-eco
so-signoff-partition-eco: so-part-eco
	$(MAKE) signoff-partition-eco
so-signoff-top-eco: so-top-eco
	$(MAKE) signoff-top-eco
so-own-checks-eco: so-top-eco
	$(MAKE) -k own-checks-eco
# Sign-off runs on three cores of their own, with their figures recorded.
SIGNOFF_CPUS ?= 12-14
SIGNOFF_RUN = taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run -j 3 --record

signoff-partition:
	$(SIGNOFF_RUN) signoff/rast_partition.toml

signoff-top:
	$(SIGNOFF_RUN) signoff/rast_top.toml

signoff-partition-eco:
	$(SIGNOFF_RUN) signoff/rast_partition-eco.toml

signoff-top-eco:
	$(SIGNOFF_RUN) signoff/rast_top-eco.toml

own-checks: xcheck flat-timing insertion check-topmetal2 top-check-floorplan part-check-floorplan part-check-spares top-utilization \
  idle-power scan-sim gate-check model-timing

# The same checks on the ECO build, with its own parasitics (extracted on the updated rules), the
# bench with the FIFO_LEVEL change, and the banned-instance count of both levels against their start
# databases. The floorplan checks read the
# frozen placement, which the ECO keeps (sign-off's frozen check compares pins and outline).
own-checks-eco:
	test -f $(FIFO_SOURCES)/tb/rast_top_tb.sv
	$(MAKE) -k flat-timing insertion check-topmetal2 idle-power scan-sim gate-check eco-banned eco-spares model-timing \
	  PART_FINAL=$(ECO_PART_RESULTS) TOP_FINAL=$(ECO_TOP_RESULTS) CHECK_OUT=build/eco/checks MODEL_VIEWS=$(ECO_TOP_VIEWS) \
	  $(FIFO_BENCH)

# The checks read the frozen build, and own-checks-eco points them at the ECO build. A build with a
# patched bench sets BENCH_DESIGN and BENCH_TESTBENCH, and SCAN_REQUIRE lists flops that must be on
# the scan chains.
PART_FINAL = build/part/results/ihp-sg13g2/rast_partition/base
TOP_FINAL = build/top/results/ihp-sg13g2/rast_top/base
CHECK_OUT = build
BENCH_DESIGN = designs/rast_top.json
BENCH_TESTBENCH = tb/rast_top_tb.sv
SCAN_REQUIRE =
FINAL_VIEWS = RAST_TOP_NETLIST=$(TOP_FINAL)/6_final.odb RAST_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
  RAST_PART_NETLIST=$(PART_FINAL)/6_final.odb RAST_PART_SPEF=$(PART_FINAL)/6_final.spef

# Flat timing of both levels in both modes, at the slow and the fast corner.
flat-timing:
	$(FINAL_VIEWS) RAST_FLAT_OUT=$(CHECK_OUT)/flat/timing sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Boundary timing of the partition's views and of the top's own view against flat timing. The top's view
# is written by the check with the hand-off's writer, since the hand-off views exist only after make handoff.
MODEL_VIEWS = $(TOP_VIEWS)
model-timing:
	$(FINAL_VIEWS) RAST_PART_VIEWS=$(MODEL_VIEWS) RAST_MODEL_OUT=$(CHECK_OUT)/model-timing \
	  sta -no_init -no_splash -exit scripts/model_timing.tcl

# Clock insertion from the clk_core port to every sink of both levels.
insertion:
	$(FINAL_VIEWS) RAST_INSERTION_OUT=$(CHECK_OUT)/flat/insertion sta -no_init -no_splash -exit scripts/insertion.tcl

insertion-partition:
	RAST_INSERTION_SCOPE=partition RAST_PART_NETLIST=$(PART_FINAL)/6_final.odb RAST_PART_SPEF=$(PART_FINAL)/6_final.spef \
	  RAST_INSERTION_OUT=build/flat/insertion-partition sta -no_init -no_splash -exit scripts/insertion.tcl

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TOP_FINAL)/6_final.gds $(PART_FINAL)/6_final.gds

# Idle to workload standard-cell power of both levels, from gate-level runs of the testbench.
idle-power:
	$(PYTHON) scripts/idle_power.py --top-netlist $(TOP_FINAL)/6_final.v --top-spef $(TOP_FINAL)/6_final.spef \
	  --sdc $(TOP_FINAL)/6_final.sdc --part-netlist $(PART_FINAL)/6_final.v --part-spef $(PART_FINAL)/6_final.spef \
	  --testbench $(BENCH_TESTBENCH) --work $(CHECK_OUT)/power/final

# Shift, one capture and unload through every scan chain of the routed netlists.
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition:
	$(PYTHON) scripts/scan_sim.py --top rast_partition --netlist $(PART_FINAL)/6_final.v --work $(CHECK_OUT)/scan/part

scan-sim-top:
	$(PYTHON) scripts/scan_sim.py --top rast_top --netlist $(TOP_FINAL)/6_final.odb --netlist $(PART_FINAL)/6_final.v \
	  $(if $(SCAN_REQUIRE),--require $(SCAN_REQUIRE)) --work $(CHECK_OUT)/scan/top

# Every clock gate closes within its bound in the testbench's idle windows, on the routed netlists of both levels.
gate-check:
	$(PYTHON) scripts/gate_check.py --top-netlist $(TOP_FINAL)/6_final.v --part-netlist $(PART_FINAL)/6_final.v \
	  --design $(BENCH_DESIGN) --testbench $(BENCH_TESTBENCH) --work $(CHECK_OUT)/gate-check/final

gate-check-synth:
	$(PYTHON) scripts/gate_check.py --top-netlist $(TOP_FINAL)/1_2_yosys.v --part-netlist $(PART_FINAL)/1_2_yosys.v \
	  --work $(CHECK_OUT)/gate-check/synth

gate-check-rtl:
	$(PYTHON) scripts/gate_check.py --rtl --work build/gate-check/rtl

clean:
	rm -rf build/*
