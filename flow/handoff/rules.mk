# HAND-OFF VIEWS
# The views are written from the final databases as they stand and nothing is rebuilt here. A
# missing database, configuration or kit file stops the target.
HANDOFF_OUT ?= build/handoff
HANDOFF_CPUS ?= 12-13
HANDOFF_SIGNOFF_RUNS ?= build/signoff
HANDOFF = $(PYTHON) flow/handoff/handoff.py --out $(HANDOFF_OUT) --cpus $(HANDOFF_CPUS) \
  --signoff-runs $(HANDOFF_SIGNOFF_RUNS)

HANDOFF_FROZEN_PART ?= build/part/results/ihp-sg13g2/rast_partition/base
HANDOFF_FROZEN_TOP ?= build/top/results/ihp-sg13g2/rast_top/base
HANDOFF_FROZEN_VIEWS ?= build/top/views
HANDOFF_FROZEN_PLATFORM ?= build/top/platform
HANDOFF_FROZEN_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

HANDOFF_ECO_PART ?= build/eco/part/results/ihp-sg13g2/rast_partition/base
HANDOFF_ECO_TOP ?= build/eco/top/results/ihp-sg13g2/rast_top/base
HANDOFF_ECO_VIEWS ?= build/eco/top/views
HANDOFF_ECO_PLATFORM ?= build/eco/kit/platform
HANDOFF_ECO_RULES ?= build/eco/kit/extraction/IHP_rcx_patterns.rules
HANDOFF_ECO_PART_SIGNOFF ?= signoff/rast_partition-eco.toml
HANDOFF_ECO_TOP_SIGNOFF ?= signoff/rast_top-eco.toml

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

handoff-frozen:
	$(HANDOFF) --build frozen --partition $(HANDOFF_FROZEN_PART) --top $(HANDOFF_FROZEN_TOP) \
	  --views $(HANDOFF_FROZEN_VIEWS) --platform $(HANDOFF_FROZEN_PLATFORM) --rules $(HANDOFF_FROZEN_RULES) \
	  --partition-signoff signoff/rast_partition.toml --top-signoff signoff/rast_top.toml

# The ECO build is handed off once its databases exist. With neither there the target says so
# and passes, and with one of them missing it fails.
handoff-eco:
	$(HANDOFF) --build eco --optional --partition $(HANDOFF_ECO_PART) --top $(HANDOFF_ECO_TOP) \
	  --views $(HANDOFF_ECO_VIEWS) --platform $(HANDOFF_ECO_PLATFORM) --rules $(HANDOFF_ECO_RULES) \
	  --partition-signoff $(HANDOFF_ECO_PART_SIGNOFF) --top-signoff $(HANDOFF_ECO_TOP_SIGNOFF)
