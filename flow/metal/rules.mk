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
	$(SIGNOFF) run signoff/rast_top-metal.toml --only lock,design,bench,coverage --out build/signoff-ci-metal-bench

mutants-metal: metal-sources eco-kit
	$(SIGNOFF) run signoff/rast_top-metal.toml --only mutants -j 4 --out build/signoff-ci-metal-mutants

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

.PHONY: top-metal top-metal-compare

top-metal:
	test -f $(ECO_TOP_RESULTS)/6_final.odb
	rm -rf $(METAL_TOP_WORK)
	mkdir -p $(METAL_TOP_RESULTS)
	$(METAL_FILES) METAL_START=$(ECO_TOP_RESULTS)/6_final.odb METAL_PATCH=eco/hold/spares.txt \
	  METAL_SPARES_USED=$(METAL_TOP_RESULTS)/spares_used.txt \
	  taskset -c $(METAL_TOP_CPUS) openroad -no_init -exit flow/metal/map_spares.tcl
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
