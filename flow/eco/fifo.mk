FLOW_HOME ?= /opt/orfs/flow
FIFO_WORK ?= $(CURDIR)/build/fifo
FIFO_SOURCES = $(FIFO_WORK)/src
FIFO_SYNTH_WORK = $(FIFO_WORK)/synth
FIFO_SYNTH_RESULTS = $(FIFO_SYNTH_WORK)/results/ihp-sg13g2/rast_top/base
FIFO_TOP_WORK = $(FIFO_WORK)/top
FIFO_TOP_RESULTS = $(FIFO_TOP_WORK)/results/ihp-sg13g2/rast_top/base
FIFO_PATCH = $(FIFO_WORK)/netlist_patch.tcl

.PHONY: fifo-sources fifo-synth fifo-patch top-fifo bench-fifo own-checks-fifo fifo-kept xcheck-fifo

# PATCHED SOURCES
# The FIFO_LEVEL change exists only in eco/fifo_level/. Its patches are applied to a fresh copy of
# the frozen RTL and testbench each time, with no fuzz, so that a hunk whose context has moved
# fails here.
FIFO_PATCH_SOURCES = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FIFO_SOURCES)

fifo-sources:
	rm -rf $(FIFO_SOURCES)
	mkdir -p $(FIFO_SOURCES)
	cp -r rtl tb $(FIFO_SOURCES)/
	$(FIFO_PATCH_SOURCES) -i $(CURDIR)/eco/fifo_level/rtl.patch
	$(FIFO_PATCH_SOURCES) -i $(CURDIR)/eco/fifo_level/tb.patch
	diff -r rtl/common $(FIFO_SOURCES)/rtl/common
	diff -r rtl/partition $(FIFO_SOURCES)/rtl/partition

# SYNTHESIS OF THE CHANGED RTL
# The top flow's own synthesis of the patched RTL, on the kit as released and with the frozen
# partition's views. Its netlist gives the cones that the ECO copies and is the netlist that
# sign-off proves the ECO database against. Nothing is placed from it. The views are checked for,
# not made a prerequisite, so that a newer checkout does not rebuild the frozen top.
FIFO_SYNTH_CPUS ?= 8-11
fifo-synth: fifo-sources
	test -f $(TOP_VIEWS)/rast_partition.lef
	test -f $(TOP_WORK)/platform/config.mk
	rm -rf $(FIFO_SYNTH_WORK)
	taskset -c $(FIFO_SYNTH_CPUS) $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk \
	  WORK_HOME=$(FIFO_SYNTH_WORK) TOP_BUILD=$(FIFO_SYNTH_WORK) PLATFORM_DIR=$(TOP_WORK)/platform \
	  PARTITION_VIEWS=$(TOP_VIEWS) TOP_RTL="$(sort $(wildcard $(FIFO_SOURCES)/rtl/top/*.sv))" \
	  NUM_CORES=4 synth
	test -s $(FIFO_SYNTH_RESULTS)/1_2_yosys.v

# NETLIST PATCH
# The fan-in cones of the registers in eco/fifo_level/registers.txt, taken from the patched
# netlist down to registers, hard blocks, ports and constants that the frozen netlist also has.
fifo-patch:
	test -s $(FIFO_SYNTH_RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/eco_cone.py --frozen $(TOP_RESULTS)/1_2_yosys.v --patched $(FIFO_SYNTH_RESULTS)/1_2_yosys.v \
	  --registers eco/fifo_level/registers.txt --prefix eco_fifo \
	  --liberty $(TOP_WORK)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(FIFO_PATCH)

# ECO ON THE FROZEN TOP
# Round 1 puts the patch into a copy of the frozen top's final database and repairs it, and every
# round routes what it changed, as the late-kit ECO does, on the kit as released. A net that the
# full route of round 1 draws through a partition's corner at the crossing gets a repeater there,
# as in the frozen top's flow (ECO_CROSSING_CUTS). The new cones form the
# strip's longest path, and repair on a routed top judges its changed nets from estimates: with
# the late-kit ECO's margin of 0.05 ns it saw +0.057 ns where the route then gave -0.078 ns, so
# this ECO repairs setup to 0.25 ns. On the frozen top of the spare clock gate that repair judged
# the cone's high_water endpoints at +0.261 ns after eight pin swaps in round 3, and they read
# -0.147 ns once routed and extracted; so the later rounds also resize the cone's cells alone, as
# the late-kit ECO does, to 0.5 ns, which covers that 0.41 ns gap (flow/eco/eco.tcl, CONE REPAIR).
# With three rounds the cone still read -0.055 ns after round 2 and -0.127 ns after round 3: its
# nand3_1 behind the compare (no larger size in the kit) drove 80 fF that the repair had judged
# from estimates. Each round repairs on the last round's extraction, so the ECO runs five, and the
# repair swaps no pins: through five rounds the swaps moved the critical path between two such
# gates, and the extraction read -0.071 to -0.127 ns after rounds 3 to 5. The frozen
# partition and its views stay as they are.
FIFO_TOP_CPUS ?= 0-7
FIFO_ECO_ROUNDS = 5
FIFO_TOP_FLOW = taskset -c $(FIFO_TOP_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk WORK_HOME=$(FIFO_TOP_WORK) TOP_BUILD=$(FIFO_TOP_WORK) \
  PARTITION_VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(TOP_WORK)/platform NUM_CORES=8 ECO_ANTENNA_ROUNDS=2 ECO_FULL_ROUTE=1 \
  ECO_FULL_ROUTE_NETS=1000 ECO_PATCH=$(FIFO_PATCH) \
  ECO_CROSSING_CUTS=1 ECO_MATCH_FOOTPRINT=0 \
  ECO_SETUP_MARGIN=0.25 ECO_CONE_CELLS='eco_fifo_*' ECO_CONE_SETUP_MARGIN=0.5 ECO_CONE_ROUNDS='2 3 4 5' ECO_SKIP_PIN_SWAP=1

top-fifo: fifo-patch
	test -f $(TOP_RESULTS)/6_final.odb
	$(call eco_rounds,$(FIFO_TOP_FLOW),$(TOP_RESULTS)/6_final.odb,$(FIFO_TOP_WORK),$(FIFO_TOP_RESULTS),$(CURDIR)/flow/rast_top/route_adjust.tcl,$(FIFO_ECO_ROUNDS))
	$(MAKE) fifo-kept

# At least 95% of the frozen top's standard cells keep their master and place. The kit as released
# bars no cell, so the banned count is printed and not judged.
fifo-kept:
	openroad -python -exit scripts/banned_cells.py $(FIFO_TOP_RESULTS)/6_final.odb \
	  --frozen $(TOP_RESULTS)/6_final.odb --min-kept 95

# SIGN-OFF ON THE PATCHED SOURCES
bench-fifo: fifo-sources
	$(SIGNOFF) run signoff/rast_top-fifo.toml --only lock,design,bench,coverage --out build/signoff-ci-fifo-bench

signoff-top-fifo:
	$(SIGNOFF_RUN) signoff/rast_top-fifo.toml

# OWN CHECKS OF THE FIFO_LEVEL BUILD
# Every own check of the frozen build on the ECO's top and the frozen partition, with the patched
# bench and RTL.
FIFO_CHECK_OUT = build/fifo/checks
FIFO_BENCH = BENCH_DESIGN=designs/rast_top-fifo.json BENCH_TESTBENCH=$(FIFO_SOURCES)/tb/rast_top_tb.sv

xcheck-fifo:
	test -f $(FIFO_SOURCES)/rtl/top/rast_video_fifo_read.sv
	$(PYTHON) scripts/xcheck.py --out $(FIFO_CHECK_OUT)/xcheck --replace $(FIFO_SOURCES)/rtl/top/rast_video_fifo_read.sv

own-checks-fifo:
	test -f $(FIFO_SOURCES)/tb/rast_top_tb.sv
	$(MAKE) -k xcheck-fifo flat-timing insertion check-topmetal2 idle-power scan-sim gate-check fifo-kept model-timing \
	  TOP_FINAL=$(FIFO_TOP_RESULTS) CHECK_OUT=$(FIFO_CHECK_OUT) $(FIFO_BENCH)
