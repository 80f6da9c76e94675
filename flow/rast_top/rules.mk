FLOW_HOME ?= /opt/orfs/flow
TOP_CPUS ?= 0-7
TOP_WORK ?= $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/rast_top/base
TOP_THREADS ?= 8
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk WORK_HOME=$(TOP_WORK) TOP_BUILD=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)

$(TOP_WORK)/platform/config.mk: flow/common/platform.py
	python3 flow/common/platform.py $(TOP_WORK)/platform

# The partition's port list, for a synthesis without its views.
# Replaced only when its content changes, so that a new checkout of the same RTL does not start the top again.
$(TOP_WORK)/rast_partition_ports.sv: rtl/partition/rast_partition.sv
	mkdir -p $(TOP_WORK)
	sed -n '/^module rast_partition/,/^);/p' $< > $@.new
	echo endmodule >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean \
  top-partition-views top-utilization top-check-floorplan top-early top-early-synth top-picture top-routed-picture

# PARTITION VIEWS
# Written from a copy of the routed partition, so that a later partition run leaves them as they were. The flow takes them through PARTITION_VIEWS.
PARTITION_SOURCE ?= build/part/results/ihp-sg13g2/rast_partition/base
TOP_VIEWS ?= $(TOP_WORK)/views

# The views are the top flow's inputs from its synthesis on, so they are written again only when
# the content of what they are made from has changed (checksums in views/inputs.sha256), not its date.
# The GDS is left out of the checksums: the flow merges it again on every finish, with new time
# stamps inside, from the same database.
VIEW_INPUTS = $(PARTITION_SOURCE)/6_final.odb $(PARTITION_SOURCE)/6_final.spef \
  flow/rast_top/partition_views.tcl flow/common/timing_view.tcl constraints/rast_partition_func.sdc

# Transitions in ns at which the partition's view is written, measured at release 1.0's top (doc/plan.rst,
# partition views). Exported, so that make handoff writes its views alike.
export RAST_VIEW_CLOCK_TRANSITION = slow {0.39 0.35} typ {0.29 0.26} fast {0.24 0.22}
export RAST_VIEW_DATA_TRANSITIONS = slow {0.02 0.1 0.2 0.4 0.8 1.4} typ {0.01 0.06 0.12 0.25 0.5 0.9} \
  fast {0.01 0.04 0.08 0.16 0.32 0.6}
# Sign-off's capacitance factors, for the flow's nominal SPEF.
VIEW_C_SCALE_slow = 1.12
VIEW_C_SCALE_typ = 1.0
VIEW_C_SCALE_fast = 0.88

top-partition-views: $(TOP_WORK)/platform/config.mk
	mkdir -p $(TOP_VIEWS)
	sha256sum $(VIEW_INPUTS) > $(TOP_VIEWS)/inputs.sha256.new
	echo "$(RAST_VIEW_CLOCK_TRANSITION) $(RAST_VIEW_DATA_TRANSITIONS) $(VIEW_C_SCALE_slow) $(VIEW_C_SCALE_typ) $(VIEW_C_SCALE_fast)" \
	  >> $(TOP_VIEWS)/inputs.sha256.new
	if cmp -s $(TOP_VIEWS)/inputs.sha256.new $(TOP_VIEWS)/inputs.sha256; then \
	  echo "top-partition-views: views up to date with their inputs"; rm $(TOP_VIEWS)/inputs.sha256.new; exit 0; fi; \
	cp $(PARTITION_SOURCE)/6_final.odb $(PARTITION_SOURCE)/6_final.spef $(PARTITION_SOURCE)/6_final.gds $(TOP_VIEWS)/ && \
	for corner in fast typ slow; do \
	  scale=$(VIEW_C_SCALE_slow); [ $$corner = typ ] && scale=$(VIEW_C_SCALE_typ); [ $$corner = fast ] && scale=$(VIEW_C_SCALE_fast); \
	  VIEW_CORNER=$$corner VIEW_C_SCALE=$$scale VIEW_SOURCE=$(TOP_VIEWS) VIEW_OUT=$(TOP_VIEWS) VIEW_PLATFORM=$(TOP_WORK)/platform \
	  VIEW_SDC=constraints/rast_partition_func.sdc taskset -c $(TOP_CPUS) openroad -no_init -exit \
	  flow/rast_top/partition_views.tcl || exit 1; \
	done && mv $(TOP_VIEWS)/inputs.sha256.new $(TOP_VIEWS)/inputs.sha256

top-synth: $(TOP_WORK)/platform/config.mk $(TOP_WORK)/rast_partition_ports.sv
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# The project's global-route step replaces the flow's, which stops on overflow in its incremental routes.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/rast_top/global_route.tcl flow/rast_top/crossing_repeaters.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The global-route database is asked for after the clock tree is built, since make knows no rule for 4_cts.odb on a clean build.
top-route: top-cts
	$(MAKE) $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) route
	$(MAKE) $(TOP_RESULTS)/5_4_partition_shorts.txt

# Nets left shorted with a partition are routed again on channel guides, on the routed database
# (route_partition_shorts.tcl); the stage writes 5_route.odb back, and its report marks it done.
$(TOP_RESULTS)/5_4_partition_shorts.txt: $(TOP_RESULTS)/5_2_route.odb flow/rast_top/route_partition_shorts.tcl \
  flow/rast_top/partition_shorts.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/route_partition_shorts.tcl RUN_LOG_NAME_STEM=5_4_partition_shorts
	cp $(TOP_WORK)/reports/ihp-sg13g2/rast_top/base/5_4_partition_shorts.txt $@

top-final: top-route
	$(TOP_ORFS) finish

# CHECKS ON THE PLACED TOP
top-utilization: top-place
	openroad -python -exit scripts/utilization.py $(TOP_RESULTS)/2_floorplan.odb --hardened rast_partition
	openroad -python -exit scripts/utilization.py $(TOP_RESULTS)/3_place.odb --hardened rast_partition

top-check-floorplan: top-place
	openroad -python -exit scripts/check_floorplan.py flow/rast_top/floorplan.toml \
	  --placed $(TOP_RESULTS)/3_place.odb --floorplan $(TOP_RESULTS)/2_floorplan.odb \
	  --config flow/rast_top/config.mk

top-early: top-place
	signoff run signoff/rast_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff-top-early

# CI does not place the top, so its constraints are held to the limits on the synthesized netlist. The netlist alone is made, since the database needs the partition's abstract.
top-early-synth: $(TOP_WORK)/platform/config.mk $(TOP_WORK)/rast_partition_ports.sv
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/rast_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-top-early-synth

top-picture: top-place
	RAST_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb RAST_PICTURE_DEF=$(TOP_WORK)/3_place.def \
	  openroad -no_init -exit flow/common/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/layout_image.py -rd design=$(TOP_WORK)/3_place.def \
	  -rd lefs="$(TOP_WORK)/platform/lef/sg13g2_tech.lef $(TOP_WORK)/platform/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	  $(TOP_VIEWS)/rast_partition.lef" \
	  -rd layers=$(TOP_WORK)/platform/sg13g2.lyp -rd out=doc/images/rast_top_placed.png

top-routed-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/layout_image.py -rd design=$(TOP_RESULTS)/6_final.gds \
	  -rd lefs= -rd layers=$(TOP_WORK)/platform/sg13g2.lyp -rd out=doc/images/rast_top_routed.png

# ORFS does not see a changed hook script, so a floorplan change needs a clean build.
top-clean:
	rm -rf $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/results
