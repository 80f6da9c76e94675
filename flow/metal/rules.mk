FLOW_HOME ?= /opt/orfs/flow
METAL_WORK ?= $(CURDIR)/build/metal
METAL_SOURCES = $(METAL_WORK)/src

.PHONY: metal-sources metal-synth bench-metal mutants-metal

# PATCHED SOURCES
# The hold bit exists only in eco/hold/. Its patches are applied to a fresh copy of the frozen RTL
# and testbench each time, with no fuzz, so that a hunk whose context has moved fails here.
METAL_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(METAL_SOURCES)

metal-sources:
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl tb $(METAL_SOURCES)/
	$(METAL_PATCH) -i $(CURDIR)/eco/hold/rtl.patch
	if [ -f eco/hold/tb.patch ]; then $(METAL_PATCH) -i $(CURDIR)/eco/hold/tb.patch; fi

# EQUIVALENCE SYNTHESIS
# The top flow's own synthesis on the late kit, with the late-kit partition's views, gives the
# netlist that sign-off proves the metal ECO's netlist against. Nothing is placed from it.
# The kit and the views are checked for, not made prerequisites: make would otherwise rebuild
# them, and with them the late-kit ECO, whenever the checkout is newer.
# The top flow reads the common RTL from the checkout and the partition is not rebuilt, so the
# patch must leave both as they are.
METAL_CPUS ?= 8-10
METAL_THREADS ?= 3
METAL_SYNTH_WORK = $(METAL_WORK)/synth

metal-synth: metal-sources
	test -f $(ECO_KIT)/platform/config.mk
	test -f $(ECO_TOP_VIEWS)/rast_partition.lef
	diff -r rtl/common $(METAL_SOURCES)/rtl/common
	diff -r rtl/partition $(METAL_SOURCES)/rtl/partition
	rm -rf $(METAL_SYNTH_WORK)
	taskset -c $(METAL_CPUS) $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk \
	  WORK_HOME=$(METAL_SYNTH_WORK) TOP_BUILD=$(METAL_SYNTH_WORK) PLATFORM_DIR=$(ECO_KIT)/platform \
	  PARTITION_VIEWS=$(ECO_TOP_VIEWS) TOP_RTL="$(sort $(wildcard $(METAL_SOURCES)/rtl/top/*.sv))" \
	  NUM_CORES=$(METAL_THREADS) synth
	test -s $(METAL_SYNTH_WORK)/results/ihp-sg13g2/rast_top/base/1_2_yosys.v

# SIGN-OFF ON THE PATCHED SOURCES
bench-metal: metal-sources eco-kit
	$(SIGNOFF) run eco/hold/rast_top-metal.toml --only lock,design,bench,coverage --out build/signoff-ci-metal-bench

mutants-metal: metal-sources eco-kit
	$(SIGNOFF) run eco/hold/rast_top-metal.toml --only mutants -j 4 --out build/signoff-ci-metal-mutants

# METAL ECO ON THE LATE-KIT TOP
# The hold bit's gates go onto spares of the late-kit top's final database (eco/hold/spares.txt),
# only the nets they touch are routed, and the flow's finishing steps write the final database,
# netlist and GDS. The frozen start is compared with the result net by net.
METAL_TOP_WORK = $(METAL_WORK)/top
METAL_TOP_RESULTS = $(METAL_TOP_WORK)/results/ihp-sg13g2/rast_top/base
METAL_TOP_CPUS ?= 0-3
METAL_TOP_FLOW = taskset -c $(METAL_TOP_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk WORK_HOME=$(METAL_TOP_WORK) TOP_BUILD=$(METAL_TOP_WORK) \
  PARTITION_VIEWS=$(ECO_TOP_VIEWS) PLATFORM_DIR=$(ECO_KIT)/platform NUM_CORES=4
METAL_FILES = METAL_PATCHED=$(METAL_TOP_RESULTS)/metal_patched.odb \
  METAL_PATCHED_DEF=$(METAL_TOP_RESULTS)/metal_patched.def METAL_TOUCHED=$(METAL_TOP_RESULTS)/touched_nets.txt \
  METAL_SCRATCH=$(METAL_TOP_RESULTS)/metal_scratch.odb

METAL_SPARE_FLOP = sg13g2_sdfrbpq_1
# The patch's flops whose outputs cross into another clock domain, which the sign-off configuration
# must name among its crossings by the spares that they were mapped onto.
METAL_CROSSING_CELLS = config_hold_source

.PHONY: top-metal top-metal-compare own-checks-metal metal-spares metal-banned handoff-metal

top-metal:
	test -f $(ECO_TOP_RESULTS)/6_final.odb
	rm -rf $(METAL_TOP_WORK)
	mkdir -p $(METAL_TOP_RESULTS)
	$(METAL_FILES) METAL_START=$(ECO_TOP_RESULTS)/6_final.odb METAL_PATCH=eco/hold/spares.txt \
	  METAL_SPARES_USED=$(METAL_TOP_RESULTS)/spares_used.txt \
	  taskset -c $(METAL_TOP_CPUS) openroad -no_init -exit flow/metal/map_spares.tcl
	awk '!/^#/ && $$3 == "$(METAL_SPARE_FLOP)" {print $$2}' $(METAL_TOP_RESULTS)/spares_used.txt > $(METAL_TOP_RESULTS)/used_flops.txt
	$(PYTHON) scripts/check_metal_config.py eco/hold/rast_top-metal.toml --used $(METAL_TOP_RESULTS)/spares_used.txt \
	  --touched $(METAL_TOP_RESULTS)/touched_nets.txt --crossing-cells $(METAL_CROSSING_CELLS)
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal/route_touched.tcl RUN_LOG_NAME_STEM=5_metal_route \
	  $(METAL_FILES) METAL_ANTENNA_ROUNDS=3 METAL_ANTENNA_MARGIN=10
	$(METAL_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal/splice_touched.tcl RUN_LOG_NAME_STEM=5_metal_splice \
	  $(METAL_FILES) METAL_ROUTED=$(METAL_TOP_RESULTS)/5_route.odb
	cp $(ECO_TOP_RESULTS)/6_final.sdc $(METAL_TOP_RESULTS)/5_route.sdc
	$(METAL_TOP_FLOW) do-finish
	$(METAL_TOP_FLOW) do-gds
	$(MAKE) top-metal-compare

top-metal-compare:
	mkdir -p $(METAL_TOP_WORK)/reports/ihp-sg13g2/rast_top/base
	openroad -python -exit flow/metal/compare_routing.py $(ECO_TOP_RESULTS)/6_final.odb \
	  $(METAL_TOP_RESULTS)/6_final.odb --touched $(METAL_TOP_RESULTS)/touched_nets.txt \
	  --report $(METAL_TOP_WORK)/reports/ihp-sg13g2/rast_top/base/metal_compare.txt

# OWN CHECKS OF THE METAL ECO BUILD
# Every own check of the late-kit build, on the metal build's final top and the late-kit partition,
# with the patched bench (the gate check then includes its hold run) and the scan simulation through
# the spare flops that the change used.
METAL_CHECK_OUT = build/metal/checks
own-checks-metal:
	test -f $(METAL_SOURCES)/tb/rast_top_tb.sv
	test -f $(METAL_TOP_RESULTS)/used_flops.txt
	$(MAKE) -k flat-timing insertion check-topmetal2 idle-power scan-sim gate-check metal-banned metal-spares model-timing \
	  PART_FINAL=$(ECO_PART_RESULTS) TOP_FINAL=$(METAL_TOP_RESULTS) CHECK_OUT=$(METAL_CHECK_OUT) MODEL_VIEWS=$(ECO_TOP_VIEWS) \
	  BENCH_DESIGN=eco/hold/rast_top-metal.json BENCH_TESTBENCH=$(METAL_SOURCES)/tb/rast_top_tb.sv \
	  SCAN_REQUIRE=$(METAL_TOP_RESULTS)/used_flops.txt

# No cell banned and every cell kept against the late-kit top, whose base layers the change keeps.
metal-banned:
	openroad -python -exit scripts/banned_cells.py $(METAL_TOP_RESULTS)/6_final.odb \
	  --frozen $(ECO_TOP_RESULTS)/6_final.odb --max-banned 0 --min-kept 100

# Every spare of the late-kit top at its master and place; the used ones are left out of the unused
# spares' wiring and of the region counts, which then show the reserve that is left.
metal-spares:
	RAST_CHECK_CONFIG=flow/rast_top/config.mk RAST_CHECK_ODB=$(METAL_TOP_RESULTS)/6_final.odb \
	  RAST_CHECK_REFERENCE=$(ECO_TOP_RESULTS)/6_final.odb RAST_CHECK_USED=$(METAL_TOP_RESULTS)/spares_used.txt \
	  openroad -no_init -exit scripts/check_spares.tcl

# HAND-OFF
# The metal build's top with the late-kit partition, which the change leaves as it is.
handoff-metal:
	$(HANDOFF) --build metal --optional --partition $(ECO_PART_RESULTS) --top $(METAL_TOP_RESULTS) \
	  --views $(ECO_TOP_VIEWS) --platform $(ECO_KIT)/platform --rules $(ECO_KIT)/extraction/IHP_rcx_patterns.rules \
	  --kit-lef $(ECO_KIT)/platform/lef \
	  --partition-signoff signoff/rast_partition-eco.toml --top-signoff eco/hold/rast_top-metal.toml
