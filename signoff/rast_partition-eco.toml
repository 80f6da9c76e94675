include = "signoff/rast_partition.limits.toml"
name = "rast_partition-eco"
design = "designs/rast_partition.json"

[vars]
kit = "build/eco/kit"

[files]
synth = "build/part/results/ihp-sg13g2/rast_partition/base/1_2_yosys.v"
odb = "build/eco/part/results/ihp-sg13g2/rast_partition/base/6_final.odb"
gds = "build/eco/part/results/ihp-sg13g2/rast_partition/base/6_final.gds"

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
[frozen]
start = "build/part/results/ihp-sg13g2/rast_partition/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_partition_shift.sdc"]

# PORT BUDGETS
# The boundary split of the plan: 6.9 ns outside the partition, with 0.3 ns of hold margin
# against the top's registers. Shift leaves 20 ns outside, which this bound allows.
[[timing.port]]
name = "*"
input_ns = [0.3, 6.9]
output_ns = [-0.3, 6.9]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["span_high[4]", "span_high[5]", "span_high[6]", "span_high[7]"]
reason = "a chunk spans at most 16 levels, so its length comes from the low four bits of span_low and span_high, and the upper bits of span_high feed only an assertion"

# CROSSINGS
# The shift mode holds the reset released by case analysis, so it needs no entry.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the outside reset, released through the partition's own synchronizer"

[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "tied at the top to the instance number"

# POWER
[power]
workload = "test=workload"
mode = "func"

# DECKS
# Above 10,000 cells a release runs the kit's main rules alone, and so does every run here.
[decks]
extra_rules = false
