# HAND-OFF VIEWS
# The views are written from the final databases as they stand and nothing is rebuilt here. A
# missing database, configuration or kit file stops the target.
HANDOFF_OUT ?= build/handoff
HANDOFF_CPUS ?= 12-13
HANDOFF_SIGNOFF_RUNS ?= build/signoff
HANDOFF = $(PYTHON) flow/handoff/handoff.py --out $(HANDOFF_OUT) --cpus $(HANDOFF_CPUS) \
  --signoff-runs $(HANDOFF_SIGNOFF_RUNS)

# Transitions in ns that the budgets' sg13g2_buf_4 gives the top's clock ports, at the top's view
# (doc/plan.rst, partition views). The data transitions are the partition's (flow/rast_top/rules.mk).
export RAST_TOP_VIEW_CLOCK_TRANSITION = \
  slow {clk_core {0.055 0.046} clk_fab {0.165 0.136} clk_vid {0.397 0.321}} \
  typ {clk_core {0.036 0.029} clk_fab {0.103 0.080} clk_vid {0.236 0.180}} \
  fast {clk_core {0.024 0.020} clk_fab {0.064 0.053} clk_vid {0.140 0.113}}

# The build on the kit as released is the frozen top with the FIFO_LEVEL change (flow/eco/fifo.mk)
# and the frozen partition, whose views it keeps.
HANDOFF_FIFO_PART ?= build/part/results/ihp-sg13g2/rast_partition/base
HANDOFF_FIFO_TOP ?= build/fifo/top/results/ihp-sg13g2/rast_top/base
HANDOFF_FIFO_VIEWS ?= build/top/views
HANDOFF_FIFO_PLATFORM ?= build/top/platform
HANDOFF_FIFO_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_FIFO_KIT_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

HANDOFF_ECO_PART ?= build/eco/part/results/ihp-sg13g2/rast_partition/base
HANDOFF_ECO_TOP ?= build/eco/top/results/ihp-sg13g2/rast_top/base
HANDOFF_ECO_VIEWS ?= build/eco/top/views
HANDOFF_ECO_PLATFORM ?= build/eco/kit/platform
HANDOFF_ECO_RULES ?= build/eco/kit/extraction/IHP_rcx_patterns.rules
HANDOFF_ECO_KIT_LEF ?= $(HANDOFF_ECO_PLATFORM)/lef
HANDOFF_ECO_PART_SIGNOFF ?= signoff/rast_partition-eco.toml
HANDOFF_ECO_TOP_SIGNOFF ?= signoff/rast_top-eco.toml

.PHONY: handoff handoff-fifo handoff-eco

handoff: handoff-fifo handoff-eco

handoff-fifo:
	$(HANDOFF) --build fifo --partition $(HANDOFF_FIFO_PART) --top $(HANDOFF_FIFO_TOP) \
	  --views $(HANDOFF_FIFO_VIEWS) --platform $(HANDOFF_FIFO_PLATFORM) --rules $(HANDOFF_FIFO_RULES) \
	  --kit-lef $(HANDOFF_FIFO_KIT_LEF) \
	  --partition-signoff signoff/rast_partition.toml --top-signoff signoff/rast_top-fifo.toml

# The ECO build is handed off once its databases exist. With neither there the target says so
# and passes, and with one of them missing it fails.
handoff-eco:
	$(HANDOFF) --build eco --optional --partition $(HANDOFF_ECO_PART) --top $(HANDOFF_ECO_TOP) \
	  --views $(HANDOFF_ECO_VIEWS) --platform $(HANDOFF_ECO_PLATFORM) --rules $(HANDOFF_ECO_RULES) \
	  --kit-lef $(HANDOFF_ECO_KIT_LEF) \
	  --partition-signoff $(HANDOFF_ECO_PART_SIGNOFF) --top-signoff $(HANDOFF_ECO_TOP_SIGNOFF)
