FLOW_HOME ?= /opt/orfs/flow
ECO_CPUS ?= 8-11
ECO_WORK ?= $(CURDIR)/build/eco
ECO_KIT = $(ECO_WORK)/kit
ECO_PART_WORK = $(ECO_WORK)/part
ECO_TOP_WORK = $(ECO_WORK)/top
ECO_PART_FROZEN ?= build/part/results/ihp-sg13g2/rast_partition/base/6_final.odb
# The top's late-kit ECO starts from the top with the FIFO_LEVEL change (fifo.mk).
ECO_TOP_FROZEN ?= build/fifo/top/results/ihp-sg13g2/rast_top/base/6_final.odb
ECO_PART_RESULTS = $(ECO_PART_WORK)/results/ihp-sg13g2/rast_partition/base
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/rast_top/base
ECO_TOP_VIEWS = $(ECO_TOP_WORK)/views

# ECO SETTINGS
# The ECO times on extracted parasitics at sign-off's corner factors (capacitance times 1.12
# slow and 0.88 fast), so its margins cover only the repaired nets until they are routed
# and extracted again.
ECO_ROUNDS = 3
ECO_SETTINGS = ECO_C_SCALE_SLOW=1.12 ECO_C_SCALE_FAST=0.88 \
  ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 ECO_ANTENNA_ROUNDS=3 ECO_ANTENNA_MARGIN=10 \
  ECO_ROUTE_CLEANUP_ROUNDS=3

# Fixed threads on fixed cores, so that runs repeat exactly: four for the partition, eight for the top.
ECO_PART_FLOW = taskset -c $(ECO_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rast_partition/config.mk WORK_HOME=$(ECO_PART_WORK) \
  PLATFORM_DIR=$(ECO_KIT)/platform NUM_CORES=4
# The top's ECO routes every signal net again in a round that changes over 1,000 nets, and only
# the changed nets in a smaller round (flow/eco/eco.tcl says why). It gets two antenna rounds:
# with one, a net was left at a ratio of 212 against 200 (ECO of the top of commit fab182f).
# The top's ECO starts after the frozen top is built, so it takes the top flow's eight cores.
# The FIFO_LEVEL change's cells (eco_fifo_*, fifo.mk) are resized apart, without keeping
# footprints, to 0.25 ns in rounds 2 and 3, as the FIFO_LEVEL ECO repairs them (flow/eco/eco.tcl,
# CONE REPAIR). A fourth round gives the performance counters' clock gate feed back the route it
# had in the FIFO_LEVEL top, which round 1's full route drew twice as long (flow/eco/eco.tcl,
# CLOCK ROUTES). The setup repair swaps no pins (ECO_SKIP_PIN_SWAP): swaps judged on estimates
# left the same cone short once routed, here (-0.123 ns, commit fad7bf3) and in the FIFO_LEVEL ECO.
ECO_TOP_ROUNDS = 4
ECO_TOP_CPUS ?= 0-7
ECO_TOP_FLOW = taskset -c $(ECO_TOP_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk WORK_HOME=$(ECO_TOP_WORK) TOP_BUILD=$(ECO_TOP_WORK) \
  PARTITION_VIEWS=$(ECO_TOP_VIEWS) PLATFORM_DIR=$(ECO_KIT)/platform NUM_CORES=8 ECO_ANTENNA_ROUNDS=2 ECO_FULL_ROUTE=1 ECO_CROSSING_CUTS=1 \
  ECO_FULL_ROUTE_NETS=1000 ECO_CONE_CELLS='eco_fifo_*' ECO_CONE_SETUP_MARGIN=0.25 ECO_CONE_ROUNDS='2 3' ECO_SKIP_PIN_SWAP=1 \
  ECO_CLOCK_ROUTE_ROUND=4 ECO_CLOCK_ROUTE_PINS=u_perf_counters.u_counter_gate.u_gate/CLK ECO_CLOCK_ROUTE_SOURCE=$(ECO_TOP_RESULTS)/frozen.odb

.PHONY: eco-kit part-eco top-eco top-eco-views top-eco-picture eco-banned eco-spares

# UPDATED KIT
$(ECO_KIT)/platform/config.mk: scripts/kit_update.py
	mkdir -p $(ECO_WORK)
	python3 scripts/kit_update.py $(ECO_KIT) > $(ECO_WORK)/kit_update.log

eco-kit: $(ECO_KIT)/platform/config.mk

# ECO ROUNDS
# Arguments: the flow command, the frozen database, the work and results folders, the level's
# routing adjustments and its number of rounds. The frozen database is copied, so that a rebuild
# of the frozen level during the ECO cannot mix two databases, and extracted. Each round then
# repairs on the last extraction and routes what it changed, and its result is extracted in a
# session of its own. The last round's database is the routed database of the flow, whose own finishing
# steps write the final database, netlist, SPEF and GDS.
define eco_rounds
	rm -rf $(3)/logs $(3)/objects $(3)/reports $(3)/results
	mkdir -p $(4)
	cp $(2) $(4)/frozen.odb
	$(ECO_SETTINGS) ECO_DATABASE=$(4)/frozen.odb ECO_LABEL=frozen \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/parasitics.tcl RUN_LOG_NAME_STEM=5_eco_frozen
	start=$(4)/frozen.odb; \
	for round in $$(seq $(6)); do \
	  $(ECO_SETTINGS) ECO_START=$$start ECO_ROUND=$$round ECO_ROUTE_ADJUST=$(5) \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco_$$round || exit 1; \
	  start=$(4)/5_eco_$$round.odb; \
	  $(ECO_SETTINGS) ECO_DATABASE=$$start ECO_LABEL=round$$round \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/parasitics.tcl RUN_LOG_NAME_STEM=5_eco_extract_$$round || exit 1; \
	done
	cp $(4)/5_eco_$(6).odb $(4)/5_route.odb
	cp $(4)/5_eco_$(6).sdc $(4)/5_route.sdc
	$(1) do-finish
	$(1) do-gds
endef

# PARTITION
$(ECO_PART_RESULTS)/6_final.gds: $(ECO_PART_FROZEN) $(ECO_KIT)/platform/config.mk \
  flow/eco/eco.tcl flow/eco/parasitics.tcl
	$(call eco_rounds,$(ECO_PART_FLOW),$(ECO_PART_FROZEN),$(ECO_PART_WORK),$(ECO_PART_RESULTS),$(CURDIR)/flow/common/route_adjust.tcl,$(ECO_ROUNDS))

part-eco: $(ECO_PART_RESULTS)/6_final.gds
	openroad -python -exit scripts/banned_cells.py $(ECO_PART_RESULTS)/6_final.odb \
	  --frozen $(ECO_PART_FROZEN) --max-banned 0 --min-kept 95

# PARTITION VIEWS FOR THE TOP
# Written from the ECO partition on the updated kit, one corner a session, as for the frozen top.
$(ECO_TOP_VIEWS)/rast_partition.lef: $(ECO_PART_RESULTS)/6_final.gds flow/rast_top/partition_views.tcl flow/common/timing_view.tcl
	mkdir -p $(ECO_TOP_VIEWS)
	cp $(ECO_PART_RESULTS)/6_final.odb $(ECO_PART_RESULTS)/6_final.spef $(ECO_PART_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/
	for corner in fast typ slow; do \
	  scale=$(VIEW_C_SCALE_slow); [ $$corner = typ ] && scale=$(VIEW_C_SCALE_typ); [ $$corner = fast ] && scale=$(VIEW_C_SCALE_fast); \
	  VIEW_CORNER=$$corner VIEW_C_SCALE=$$scale VIEW_SOURCE=$(ECO_TOP_VIEWS) VIEW_OUT=$(ECO_TOP_VIEWS) VIEW_PLATFORM=$(ECO_KIT)/platform \
	  VIEW_SDC=constraints/rast_partition_func.sdc taskset -c $(ECO_CPUS) openroad -no_init -exit \
	  flow/rast_top/partition_views.tcl || exit 1; \
	done

top-eco-views: $(ECO_TOP_VIEWS)/rast_partition.lef

# TOP
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_FROZEN) $(ECO_TOP_VIEWS)/rast_partition.lef $(ECO_KIT)/platform/config.mk \
  flow/eco/eco.tcl flow/eco/parasitics.tcl
	$(call eco_rounds,$(ECO_TOP_FLOW),$(ECO_TOP_FROZEN),$(ECO_TOP_WORK),$(ECO_TOP_RESULTS),$(CURDIR)/flow/rast_top/route_adjust.tcl,$(ECO_TOP_ROUNDS))

top-eco: $(ECO_TOP_RESULTS)/6_final.gds
	openroad -python -exit scripts/banned_cells.py $(ECO_TOP_RESULTS)/6_final.odb \
	  --frozen $(ECO_TOP_FROZEN) --max-banned 0 --min-kept 95

# The picture of the ECO top's GDS, committed as doc/images/rast_top_eco_routed.png.
top-eco-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/layout_image.py -rd design=$(ECO_TOP_RESULTS)/6_final.gds \
	  -rd lefs= -rd layers=$(ECO_KIT)/platform/sg13g2.lyp -rd out=doc/images/rast_top_eco_routed.png

# Banned instances (none) and unbanned instances kept (at least 95%) at both levels, read again
# from the ECO build's final databases.
# Every spare of the partition keeps its master and place through the ECO, and the clusters still
# meet the spare plan.
eco-spares:
	RAST_CHECK_CONFIG=flow/rast_partition/config.mk RAST_CHECK_ODB=$(ECO_PART_RESULTS)/6_final.odb \
	  RAST_CHECK_REFERENCE=$(ECO_PART_FROZEN) openroad -no_init -exit scripts/check_spares.tcl

eco-banned:
	openroad -python -exit scripts/banned_cells.py $(ECO_PART_RESULTS)/6_final.odb \
	  --frozen $(ECO_PART_FROZEN) --max-banned 0 --min-kept 95
	openroad -python -exit scripts/banned_cells.py $(ECO_TOP_RESULTS)/6_final.odb \
	  --frozen $(ECO_TOP_FROZEN) --max-banned 0 --min-kept 95
