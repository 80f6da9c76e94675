FLOW_HOME ?= /opt/orfs/flow
PART_WORK ?= build/part
PART_PLATFORM_DIR = $(PART_WORK)/platform/ihp-sg13g2
PYTHON_EXE ?= python3

# Six threads for every stage, so that runs repeat exactly. The stages run one at a time
# even under make -j, since ORFS steps share their result files.
PART_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rast_partition/config.mk WORK_HOME=$(PART_WORK) NUM_CORES=6

PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/rast_partition/base

.PHONY: part-platform part-synth part-floorplan part-place part-cts part-route part-final \
  part-early part-check-placed part-check-spares part-check-floorplan part-picture part-routed-picture part-clean

part-platform:
	python3 flow/common/platform.py $(PART_PLATFORM_DIR)

# STAGES
part-synth: part-platform
	$(PART_FLOW) synth

part-floorplan: part-synth
	$(PART_FLOW) floorplan

part-place: part-floorplan
	$(PART_FLOW) place

part-cts: part-place
	$(PART_FLOW) cts

part-route: part-cts
	$(PART_FLOW) route

part-final: part-route
	$(PART_FLOW) finish

# CHECKS ON THE PLACED PARTITION
part-early: part-place
	signoff run signoff/rast_partition.toml --early $(PART_RESULTS)/3_place.odb \
	  --out build/signoff-part-early

# Unconstrained endpoints, SDC objects that match nothing, illegal macros and unconnected
# supplies fail this target.
part-check-placed: part-place
	RAST_CHECK_ODB=$(PART_RESULTS)/3_place.odb RAST_CHECK_SDC=constraints/rast_partition_func.sdc \
	  RAST_CHECK_LIBS="$(PART_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  openroad -no_init -exit scripts/check_placed.tcl

# The spare clusters against the spare plan (doc/plan.rst, spare cells).
part-check-spares: part-place
	RAST_CHECK_CONFIG=flow/rast_partition/config.mk RAST_CHECK_ODB=$(PART_RESULTS)/3_place.odb \
	  openroad -no_init -exit scripts/check_spares.tcl

part-check-floorplan: part-place
	openroad -python -exit scripts/check_floorplan.py flow/rast_partition/floorplan.toml \
	  --placed $(PART_RESULTS)/3_place.odb --floorplan $(PART_RESULTS)/2_floorplan.odb \
	  --config flow/rast_partition/config.mk

part-picture: part-place
	RAST_PICTURE_ODB=$(PART_RESULTS)/3_place.odb RAST_PICTURE_DEF=$(PART_WORK)/3_place.def \
	  openroad -no_init -exit flow/common/write_def.tcl
	$(PYTHON_EXE) flow/common/picture.py $(PART_WORK)/3_place.def doc/images/rast_partition_placed.png \
	  --lef $(PART_PLATFORM_DIR)/lef/sg13g2_tech.lef $(PART_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

part-routed-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/layout_image.py -rd design=$(PART_RESULTS)/6_final.gds \
	  -rd lefs= -rd layers=$(PART_PLATFORM_DIR)/sg13g2.lyp -rd out=doc/images/rast_partition_routed.png

# ORFS does not see a changed setting in config.mk, so a new outline or hook setting needs
# a clean build.
part-clean:
	rm -rf $(PART_WORK)/logs $(PART_WORK)/objects $(PART_WORK)/reports $(PART_WORK)/results
