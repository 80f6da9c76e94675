# DESIGN
export DESIGN_NAME = rast_partition
export DESIGN_NICKNAME = rast_partition
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(WORK_HOME)/platform/ihp-sg13g2

export VERILOG_FILES = rtl/common/rast_pkg.sv \
  $(filter-out rtl/common/rast_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/partition/*.sv))
export SDC_FILE = constraints/rast_partition_func.sdc

# The post-CTS hook reads the SDC again, after SDC_FILE has been cleared.
export RAST_FLOW_SDC = constraints/rast_partition_func.sdc
export RAST_TEST_CONTROLS_FREE = 1

# MACROS
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export RAST_SRAM_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708

# FLOORPLAN
# Outline from scripts/outline.py on the synthesis at a coalescing depth of 7.
export DIE_AREA = 0 0 1937.28 1349.46
export CORE_AREA = 4.80 3.78 1932.48 1345.68
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export IO_CONSTRAINTS = flow/rast_partition/pins.tcl
export MACRO_PLACEMENT_TCL = flow/rast_partition/macros.tcl
export PDN_TCL = flow/rast_partition/grid.tcl
export RAST_MACRO_HALO_PINS = 20.0
export RAST_MACRO_HALO = 4.8
export RAST_PIN_SPREAD = 400.0
export RAST_STRAP_OFFSET = 22.56
export RAST_STRAP_PITCH = 70.08

# PLACEMENT
export PLACE_DENSITY = 0.55
# Spare clusters join the placement before the scan chains are stitched (spares.tcl).
export POST_GLOBAL_PLACE_TCL = flow/rast_partition/spares.tcl
export RAST_SPARE_FLOP = sg13g2_sdfrbpq_1
export RAST_SPARE_FLOPS = 2
export RAST_SPARE_GATES = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2 \
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
export RAST_SPARE_TIE = sg13g2_tielo
export RAST_SPARE_TIE_FANOUT = 8
export RAST_SPARE_CLUSTERS = 2
export RAST_SPARE_MARGIN = 10
# The spare flops' clock passes a clock gate of their own that opens on the scan enable alone,
# so that they and the tree behind it stand still in functional operation (spares.tcl).
export RAST_SPARE_CLOCK_GATE = sg13g2_lgcp_1
export RAST_SPARE_CLOCK_ENABLE = scan_en
export POST_DETAIL_PLACE_TCL = flow/common/supply_connect.tcl
export RAST_SCAN_CHAIN_MAP = clk_core {0 1}
export RAST_SCAN_NO_END = *first_stage*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
# The flow's parasitics are nominal, and sign-off takes 0.88 of them at the fast corner and
# 1.12 at the slow one. Register paths and ports keep 0.1 ns of hold slack after the tree and
# after global routing, which covers what they lose up to sign-off. The SRAM inputs keep
# 0.25 ns after the tree, since the macro's hold time rises as the edges at its pins get
# sharper, at the slew repair after global routing and again at sign-off. Setup keeps 0.2 ns,
# so that hold buffers on the output ports leave their 2.5 ns intact.
export HOLD_SLACK_MARGIN = 0.1
export RAST_MACRO_HOLD_MARGIN = 0.25
# Paths from a gated register to a free one keep 1.0 ns, since the routed tree brings the
# gated branches up to 0.9 ns earlier than the placement estimate does, while the free
# branch, mostly delay buffers, comes out as estimated.
export RAST_GATED_HOLD_MARGIN = 1.0
export RAST_CLOCK_GATE_CELL = sg13g2_slgcp_1
# Seven delay buffers (about 0.1 ns each at the slow corner) come off the free branch, so that the
# pin registers are clocked with the gated ones. With the spare flops behind their own clock gate,
# four off left the free registers at a mean of 2.661 ns against 2.352 ns for the gated ones, at
# the slow corner on the routed partition (make part-final at commit aec5e4c with the spare clock
# gate), and the reset synchronizer's recovery paths at -0.03 ns in the flow's report.
export RAST_FREE_BRANCH_ROOT = clkbuf_regs_0_clk_core
export RAST_FREE_CHAIN_TRIM = 7
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
# Slew and load are repaired against limits 20% tighter, since sign-off's slow corner takes
# 1.12 times the flow's nominal parasitics.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/common/route_adjust.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
