# DESIGN
export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/rast_top
TOP_BUILD ?= $(TOP_ROOT)/build/top

# Platform copy with the late update's banned cells out of use, made by flow/common/platform.py.
export PLATFORM_DIR = $(TOP_BUILD)/platform

# MACROS
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_VIEWS ?= $(TOP_ROOT)/build/part/results/ihp-sg13g2/rast_partition/base

ifneq ($(wildcard $(PARTITION_VIEWS)/rast_partition.lef),)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/rast_partition.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/rast_partition_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/rast_partition_slow.lib
# The SRAM is characterized at -55 C, the cells at -40 C. Its -55 C view is the nearest fast one the kit ships.
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/rast_partition_fast.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_VIEWS)/6_final.gds
PARTITION_RTL =
else
# Without the partition's views, as in CI, synthesis takes the partition's ports from a copy of its RTL header and keeps it as a black box. Only the early sign-off reads that netlist. The whole RTL is not read, because slang then turns its generate index into a parameter of the black box, which OpenSTA cannot read.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export SYNTH_BLACKBOXES = rast_partition
PARTITION_RTL = $(TOP_BUILD)/rast_partition_ports.sv
endif

export CORNERS = slow fast

# SYNTHESIS
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/rast_pkg.sv \
                       $(TOP_ROOT)/rtl/common/rast_sync_bit.sv \
                       $(TOP_ROOT)/rtl/common/rast_reset_sync.sv \
                       $(TOP_ROOT)/rtl/common/rast_clock_gate.sv \
                       $(TOP_ROOT)/rtl/common/rast_sram_1024x32.sv \
                       $(PARTITION_RTL) $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/rast_top_func.sdc
export RAST_FLOW_SDC := $(SDC_FILE)
export RAST_TEST_CONTROLS_FREE = 1
export SYNTH_HDL_FRONTEND = slang
# Map at the slow corner, where the targets hold.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
# The interpolator's reciprocal table (256 words of 17 bits) is a constant table, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MAKE_TRACKS = $(TOP_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TOP_ROOT)/flow/common/fastroute.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/partition_straps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
# improve_placement misreads the rows that cut_rows leaves beside the macros, reports site misalignment in the horizontal channel and then stops with "bad optional access", so only the legalizer runs.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/scan_stitch.tcl
export RAST_SCAN_CHAIN_MAP = clk_core {8 9} clk_vid {10} clk_fab {11}
export RAST_SCAN_NO_END = *first_stage*
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/common/supply_connect.tcl

# CLOCK TREE
# Port budgets count from the built tree, so the post-tree hook reads the SDC again before timing repair.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export OR_SEED = 1
