# DESIGN
export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/rast_top
TOP_BUILD ?= $(TOP_ROOT)/build/top

# Platform copy made by flow/common/platform.py, the kit as released.
export PLATFORM_DIR = $(TOP_BUILD)/platform

# MACROS
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Written by make top-partition-views from the routed partition.
PARTITION_VIEWS ?= $(TOP_BUILD)/views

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
# The supply stacks on the horizontal channel's inner rails give way to routing (channel_grid.tcl, sourced by partition_straps.tcl).
export RAST_CHANNEL_GRID_BAR_EVERY = 4
# The top routes Metal1 to TopMetal1, as the requirements' floorplan item allows. Metal1 adds
# east-west tracks to the horizontal channel, whose crossing with the vertical one carried more
# nets than Metal3 and Metal5 hold (runs/top_route.rst); the strip keeps its Metal1 for the cells
# (route_adjust.tcl).
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
# The flow starts every cell at the die centre, which lies on the partitions here. Twenty steps of the initial placement left cells of the readout scattered over the strip and the channel, and 100 bring them to their pins.
export GLOBAL_PLACEMENT_ARGS = -initial_place_max_iter 100
# Global placement diverged at the flow's step coefficient of 1.05: the density penalty grew faster than the placement followed once about a fifth of the area was still in overflowed bins, and the placer kept its best snapshot at an overflow near 0.2. At 1.02 it converges to the target overflow of 0.1 (runs/top_route.rst).
export MAX_PLACE_STEP_COEF = 1.02
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/channel_blockages.tcl
export RAST_CHANNEL_MOUTH = 150
export RAST_CHANNEL_CENTRE_WINDOW = 100
export RAST_CHANNEL_EAST_WINDOW = 1500
export RAST_CHANNEL_VERTICAL_WINDOW = 420
# Clock and reset pins of nets above 32 sinks are off their nets during global placement (gp_detach.tcl says why), and back before the scan chains are stitched.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/gp_detach.tcl
export RAST_GP_DETACH_FANOUT = 32
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/gp_attach.tcl
# The core reset's synchronizer sits within this depth of the crossing in the north arm (reset_place.tcl).
export RAST_RESET_ARM_DEPTH = 60
# Nets above this many loads get a buffer for each arm of the crossing that they reach (arm_split.tcl).
export RAST_ARM_SPLIT_FANOUT = 16
export RAST_ARM_SPLIT_BUFFER = sg13g2_buf_8
# Strip pins further than this from the horizontal channel reach the channels through a buffer at its mouth (arm_split.tcl).
export RAST_MOUTH_REACH = 150
export RAST_SCAN_CHAIN_MAP = clk_core {8 9} clk_vid {10} clk_fab {11}
export RAST_SCAN_NO_END = *first_stage*
export RAST_SCAN_ORDER = $(TOP_FLOW)/scan_order.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_ties.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/common/supply_connect.tcl

# CLOCK TREE
# The pre-tree hook builds the clk_core trunk down the vertical channel, the partitions' feed at the array centre and three branches for the top's own registers (the strip, and the channels west and east of the crossing), and hands the tree builder only the nets below them. The channel branches wait about 1.3 ns, so that their registers meet the partitions' registers, which lie 1.8 to 2.3 ns behind the partition clock pin.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export RAST_CLOCK_BUFFER = sg13g2_buf_16
export RAST_CLOCK_SPACING = 350
export RAST_CLOCK_GATE_CELL = sg13g2_slgcp_1
export RAST_CLOCK_CHANNEL_TAP = 40
# An arm's registers further than this from its tap are clocked through a spine along the arm (clock_tree.tcl).
export RAST_CLOCK_SEGMENT = 300
# The east edge's port registers (at most this many cells from a port) sit at most this far from it, in um (clock_tree.tcl).
export RAST_PORT_REGISTER_LEVELS = 8
export RAST_PORT_REGISTER_REACH = 1000
# Port registers clocked more than this ahead of the clock's mean arrival at the top's registers get delay cells after the tree, in ns (port_clock.tcl).
export RAST_POST_CTS_LEVEL_TCL = $(TOP_FLOW)/port_clock.tcl
export RAST_PORT_CLOCK_EARLY = 0.35
export RAST_PORT_CLOCK_DELAY = sg13g2_dlygate4sd3_1
# No clock net drives more than the Liberty fanout limit once the tree is built (post_cts.tcl).
export RAST_CLOCK_MAX_FANOUT = 8
# A register further than this from its leaf buffer moves to a nearer leaf of the same tree, in um; every clock pin is checked for a net after the tree (post_cts.tcl).
export RAST_CLOCK_LEAF_REACH = 150
export RAST_CHECK_CLOCK_PINS = 1
# An input port's first cell further than this from its pin, in um, is or gets a buffer with enough gate for the antenna ratio (port_inputs.tcl).
export RAST_PORT_INPUT_REACH = 150
export RAST_PORT_INPUT_BUFFER = sg13g2_buf_8
# A FIFO macro signal pin whose net reaches further than this from it, in um, gets a buffer at the pin after the routed repair (macro_outputs.tcl).
export RAST_MACRO_OUTPUT_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist
export RAST_MACRO_OUTPUT_REACH = 60
export RAST_MACRO_OUTPUT_BUFFER = sg13g2_buf_4
# A net whose weakest-drive driver has loads further than this, in um, with an estimated slew at them above RAST_WEAK_DRIVER_SLEW, in ns, gets a buffer beside the driver after the routed repair (weak_drivers.tcl).
export RAST_WEAK_DRIVER_REACH = 250
export RAST_WEAK_DRIVER_SLEW = 1.0
export RAST_WEAK_DRIVER_BUFFER = sg13g2_buf_4
export RAST_CLOCK_PAD_STRIP =
export RAST_CLOCK_PAD_CHANNEL = sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16
# The east arm, with the display port's registers, waits without the delay cell (clock_tree.tcl).
export RAST_CLOCK_PAD_EAST = sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16
# Leaves within the Liberty fanout limit of 8.
# No non-default rule on the clock nets. The trunk runs down the vertical channel, the block's most crowded routing, where a rule at double width and spacing takes about three tracks a layer from each trunk net, and global routing dropped it on the congested gcells anyway (GRT-0273) and started over each time. The trunk is built of sg13g2_buf_16 at 350 um, which holds its slew without wider wires.
export RAST_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 250 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -apply_ndr none
# Port budgets count from the built tree, so the post-tree hook reads the SDC again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export OR_SEED = 1
# Metal1's capacitance per unit length in the global-route step's estimates: Metal2's in the platform's layer RC.
export RAST_METAL1_CAPACITANCE = 1.69121E-04
# Longest wire that the repair after global routing leaves without a buffer, in um.
export RAST_MAX_WIRE_LENGTH = 500
# Nets of the detailed route's last violations are routed again, globally and in detail (route_cleanup.tcl).
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_cleanup.tcl
export RAST_ROUTE_CLEANUP_ROUNDS = 3
# A net whose global route reaches more than this far into a partition, in um, within the reach of
# the crossing's centre, gets a repeater there (crossing_repeaters.tcl).
export RAST_PARTITION_CUT_DEPTH = 15
export RAST_CROSSING_REACH = 300
export RAST_CROSSING_BUFFER = sg13g2_buf_8
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_adjust.tcl
# Antenna ratios after the global-route repair stay this many percent under the kit's limits. The partition's own metal behind an input pin, which check_antennas does not read from the abstract, adds up to 35% of the limit (runs/antenna.rst).
export RAST_ANTENNA_RATIO_MARGIN = 40
# Global routing leaves overflow round the array centre, where every wire between the strip, the array and the east edge meets, and the detailed router is left to clear it. The project's step repairs on the routed parasitics and routes the changed nets again under the same arguments.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Slew and load are repaired against limits 20% tighter, since sign-off's slow corner takes 1.12 times the flow's nominal parasitics.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
