# Proof file and SBY task. Each drop_* task runs on a patched copy of the RTL with one busy term
# removed, and its .sby file expects it to fail.
FORMAL_TASKS := \
  gating_handshake_source:config_core \
  gating_handshake_source:config_vid \
  gating_handshake_source:counters_core \
  gating_handshake_source:counters_vid \
  gating_handshake_source:drop_peer_alive \
  gating_handshake_destination:config_core \
  gating_handshake_destination:config_vid \
  gating_handshake_destination:counters_core \
  gating_handshake_destination:counters_vid \
  gating_handshake_destination:drop_staged \
  gating_ahb_regs:proof \
  gating_ahb_regs:drop_vid_alive \
  gating_video_fifo_write:proof \
  gating_video_fifo_write:drop_read_pointer \
  gating_perf_counters:proof \
  gating_perf_counters:drop_counted \
  gating_display_readout:proof \
  gating_display_readout:drop_disp_valid \
  gating_span_fanout:proof \
  gating_span_fanout:drop_centre_valid \
  gating_readout:proof \
  gating_readout:drop_data_valid \
  gating_rmw_engine:proof \
  gating_rmw_engine:drop_read_stage \
  gating_partition_enables:proof \
  gating_partition_enables:drop_buffer_pending

# Fixed, because the .sby files read the patched RTL from ../build/formal/patched
FORMAL_OUT := build/formal

FORMAL_PATCHED := \
  $(FORMAL_OUT)/patched/source_peer_alive/rast_handshake.sv \
  $(FORMAL_OUT)/patched/destination_staged/rast_handshake.sv \
  $(FORMAL_OUT)/patched/vid_alive/rast_ahb_regs.sv \
  $(FORMAL_OUT)/patched/read_pointer/rast_video_fifo_write.sv \
  $(FORMAL_OUT)/patched/counted/rast_perf_counters.sv \
  $(FORMAL_OUT)/patched/disp_valid/rast_display_readout.sv \
  $(FORMAL_OUT)/patched/centre_valid/rast_span_fanout.sv \
  $(FORMAL_OUT)/patched/data_valid/rast_readout.sv \
  $(FORMAL_OUT)/patched/read_stage/rast_rmw_engine.sv \
  $(FORMAL_OUT)/patched/buffer_pending/rast_partition.sv

.PHONY: formal

# GATING PROOFS
# The tasks run one after another, with basecase and induction side by side, and every task runs
# even after a failure. SBY returns 0 only when a task ends as its .sby file expects, so a time-out,
# an error or an undecided proof fails the target.
formal: $(FORMAL_PATCHED)
	@for run in $(FORMAL_TASKS); do \
	  proof=$${run%%:*}; \
	  task=$${run##*:}; \
	  workdir=$(FORMAL_OUT)/$${proof}_$${task}; \
	  start=$$(date +%s%N); \
	  if (cd formal && sby -f -j 2 --prefix ../$(FORMAL_OUT)/$$proof $$proof.sby $$task) > $$workdir.log 2>&1; then \
	    result=expected; \
	  else \
	    result=UNEXPECTED; \
	  fi; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  status=$$(cut -d' ' -f1 $$workdir/status 2>/dev/null || echo ERROR); \
	  printf '%-30s %-20s %-8s %-10s %6d ms\n' $$proof $$task $$status $$result $$milliseconds; \
	done | tee $(FORMAL_OUT)/summary.txt
	@test $$(grep -c ' expected ' $(FORMAL_OUT)/summary.txt) -eq $(words $(FORMAL_TASKS))

# ONE BUSY TERM REMOVED
$(FORMAL_OUT)/patched/source_peer_alive/rast_handshake.sv: rtl/top/rast_handshake.sv
	mkdir -p $(@D)
	sed 's/assign source_busy = source_send | ~source_peer_alive;/assign source_busy = source_send;/' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/destination_staged/rast_handshake.sv: rtl/top/rast_handshake.sv
	mkdir -p $(@D)
	sed '/assign destination_busy =/s/ | destination_staged//' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/vid_alive/rast_ahb_regs.sv: rtl/top/rast_ahb_regs.sv
	mkdir -p $(@D)
	sed 's/^\( *\)| ~core_alive$$/\1| ~core_alive;/; /^ *| ~vid_alive;$$/d' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/read_pointer/rast_video_fifo_write.sv: rtl/top/rast_video_fifo_write.sv
	mkdir -p $(@D)
	sed '/^ *| (read_gray_synced != read_gray_seen)$$/d' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/counted/rast_perf_counters.sv: rtl/top/rast_perf_counters.sv
	mkdir -p $(@D)
	sed '/assign counter_enable =/s/ | counted;/;/' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/disp_valid/rast_display_readout.sv: rtl/top/rast_display_readout.sv
	mkdir -p $(@D)
	sed 's/^\( *\)| north_valid$$/\1| north_valid;/; /^ *| disp_valid;$$/d' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/centre_valid/rast_span_fanout.sv: rtl/top/rast_span_fanout.sv
	mkdir -p $(@D)
	sed '/assign fanout_enable =/s/ | part_span_valid;/;/' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/data_valid/rast_readout.sv: rtl/partition/rast_readout.sv
	mkdir -p $(@D)
	sed '/assign busy =/s/ | data_valid;/;/' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/read_stage/rast_rmw_engine.sv: rtl/partition/rast_rmw_engine.sv
	mkdir -p $(@D)
	sed '/assign busy =/s/ | read_stage_valid//' $< > $@
	! cmp -s $< $@

$(FORMAL_OUT)/patched/buffer_pending/rast_partition.sv: rtl/partition/rast_partition.sv
	mkdir -p $(@D)
	sed '/^ *| (|buffer_pending)$$/d' $< > $@
	! cmp -s $< $@
