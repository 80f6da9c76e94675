include = "signoff/rast_top.limits.toml"
name = "rast_top-eco"
design = "designs/rast_top-fifo.json"
patience = 3

[vars]
partition = "build/eco/top/views"
kit = "build/eco/kit"

[files]
synth = "build/fifo/synth/results/ihp-sg13g2/rast_top/base/1_2_yosys.v"
odb = "build/eco/top/results/ihp-sg13g2/rast_top/base/6_final.odb"
gds = "build/eco/top/results/ihp-sg13g2/rast_top/base/6_final.gds"

# UPDATED KIT
# Metal1 to Metal5 capacitance times 1.1 in the technology LEF and in the extraction rules.
[platform]
lef = ["$kit/platform/lef/sg13g2_tech.lef", "$kit/platform/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/extraction/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/extraction/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/extraction/IHP_rcx_patterns.rules"

# FROZEN DESIGN
# The late-kit ECO starts from the top with the FIFO_LEVEL change (rast_top-fifo).
[frozen]
start = "build/fifo/top/results/ihp-sg13g2/rast_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "rast_partition"
lef = "$partition/rast_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/rast_partition_slow.lib", typical = "$partition/rast_partition_typ.lib", fast = "$partition/rast_partition_fast.lib" }
report = "build/signoff/rast_partition-eco/report.json"

# PORTS
# Budgets of the ports that the specification leaves to the implementation, and of every port in shift.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "vid_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flops with scan flops and stitches chains 8 to 11 after synthesis"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_vid_n", "rst_fab_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released by a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_vid_n", "rst_fab_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester sets the resets between patterns"

# INPUT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_fifo.u_write.write_pointer_gray", "u_stream.u_fifo.u_read.read_pointer_gray",
        "u_stream.u_fifo.u_read.read_binary[10]"]
reason = "Gray-coded FIFO pointers, one bit changes per word. The top bit of a Gray count equals the binary one, and synthesis keeps one register for both, so the read pointer's top bit leaves from read_binary[10]"

# ALIVE FLAGS
[[crossing]]
scheme = "synchroniser"
from = ["u_counters_core.source_alive", "u_config_vid.destination_alive", "u_counters_vid.destination_alive"]
reason = "each side of the FIFO and of every handshake tells the other that it is out of reset, so a reset of either side flushes the FIFO and restarts the handshake. The alive flags of one domain are equal, so synthesis keeps one register a domain (u_counters_core.source_alive on clk_core, u_config_vid.destination_alive on clk_vid, u_counters_vid.destination_alive on clk_fab). Which copy it keeps depends on the netlist's order, so a change to the RTL can rename them"

# CONFIGURATION AND COUNTER SNAPSHOTS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.source_request", "u_config_vid.source_request", "u_counters_core.source_request", "u_counters_vid.source_request",
        "u_config_core.destination_acknowledge", "u_config_vid.destination_acknowledge", "u_counters_core.destination_acknowledge", "u_counters_vid.destination_acknowledge"]
reason = "toggle request and acknowledge of the four handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.source_hold", "u_config_vid.source_hold", "u_counters_core.source_hold", "u_counters_vid.source_hold"]
reason = "held words, captured only after the synchronized request has toggled"

# STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_decay_sequencer.sweep_active", "u_perf_counters.stream_idle_status", "u_decay_sequencer.core_ready"]
reason = "status bits, each synchronized alone and read without coherence"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block answers every transfer with no wait state and OKAY, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned, a SEQ and a NONSEQ transfer are served alike, and no register has a bit above 27"

# EXTRA RUNS
# The frame timer's count fills only after 2^24 core cycles, about 90 s of CPU. That is too long
# for the bench's own list, which gate-level simulation repeats eight times, so the mutant draw
# alone takes it as a run of its own, as in the frozen and FIFO_LEVEL configurations.
[[extra_bench]]
top = "rast_top_tb"
files = ["build/fifo/src/tb/rast_top_tb.sv"]
plusargs = ["+test=timer_fill"]
