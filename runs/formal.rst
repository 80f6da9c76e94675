Clock gating proofs
===================

Every clock gate must keep one rule: a gated register never has a next state
different from its present state while its enable is low ("Saaremaa-RAST plan",
section Clock gating). An equivalence proof with each gate forced open cannot be built
for the modules that take a gated clock from their parent, and a miter of a whole level
holds too many SRAMs for induction, so the rule is proved module by module
("Saaremaa-RAST design review", finding G2). The proofs cover
the eight modules whose registers moved behind a gate in the clock-gating change. All
of them close, and each one fails as it should when one term is removed from its busy
expression. ``make -f formal/rules.mk formal`` runs them in about 21 s and writes
``build/formal/summary.txt``.

Method
------

- Each wrapper in ``formal/`` ties the gated clock to the free clock, so the gate only
  decides when the rule is checked. The three modules that instance their own gate
  (``rast_perf_counters``, ``rast_display_readout``, ``rast_span_fanout``) get
  ``formal/stub_clock_gate.sv`` in place of ``rast_clock_gate``, and the wrapper reads
  the gate enable inside the module.
- SBY runs with multiclock off, so one step is one clock edge. The enable seen in the
  cycle before an edge decides that edge, which is how the latch-based gate behaves.
- The rule is written as ``$past(reset_n && !busy) && reset_n`` implies
  ``r == $past(r)`` for every moved register ``r``. Cycles in reset are left out,
  because every gated register has an asynchronous reset and every enable holds its
  gate open in reset. The wrapper busy is the module's own enable term without the reset
  term, which is a subset of the real gate enable, so a pass also holds for the gate.
- Every input is free. The first step is in reset, and the BMC starts from there.
- The handshake is proved one side at a time. The registers of the other side that
  cross to it (``destination_acknowledge`` and ``destination_alive``, or
  ``source_request``, ``source_alive`` and ``source_hold``) are cut to free values with
  ``cutpoint``. The video write side has only ``clk_vid`` registers, and the read
  pointer and alive flag of the read side are free inputs.
- The proofs run on ``smtbmc z3`` in prove mode at depth 6, and every one closes at
  depth 4 or less. A task has a 180 s limit, and a time-out, an error or an undecided
  induction fails the target.
- Each ``drop_*`` task runs on a copy of one RTL file under ``build/formal/patched/``
  with one busy term removed by ``sed``. Its ``.sby`` file expects FAIL at depth 10 or
  12, so only a counterexample from reset counts, not an induction failure.

Assumptions and cuts
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - proof
     - taken as given
     - where it is checked
   * - ``rast_display_readout``
     - a partition drives ``rd_data`` to zero while ``rd_valid`` is low ("Saaremaa-RAST
       interface", section Partition ports). A BMC run without it fails at step 3,
       because the merge registers then take free data with the gate closed.
     - ``data_zero_when_idle`` in the ``rast_readout`` proof
   * - ``rast_rmw_engine``
     - the update gate is open for the engine's busy, ``entry_issue`` and
       ``sweep_valid``, and the readout gate also for ``read_select`` and for
       ``read_select`` one edge earlier (the readout's ``read_valid``)
     - ``gating_partition_enables`` on the whole ``rast_partition``, with every input free
   * - ``rast_rmw_engine``, ``gating_partition_enables``
     - the macro is ``formal/stub_sram_1024x32.sv``, whose port A output loads a free word
       on every read and holds otherwise. Port B writes are only checked for their enable.
     -
   * - ``rast_span_fanout``
     - its in-flight assertion is removed, because it needs the almost-full timing of the
       partitions
     - the testbench
   * - ``rast_handshake``
     - parameters as in the four instances of ``rast_top`` (``WIDTH`` 89, 3, 118 and 32),
       with the reset value left at zero. Data is free, so the reset value adds no
       reachable state.
     -

Results
-------

Times are wall clock for one SBY task, from ``build/formal/summary.txt`` of the run
above. "Seen to fail" names the term removed, the first assertion that failed and the
step that SBY gives for it.

.. list-table::
   :header-rows: 1

   * - module (gate)
     - registers covered
     - busy term
     - result
     - time
     - seen to fail
   * - ``rast_handshake`` source side (fabric, crossing and video gates)
     - ``source_request``, ``source_hold``, ``source_fresh``
     - ``source_busy``
     - proved for all four widths
     - 0.6 to 0.7 s each
     - ``~source_peer_alive`` removed, ``request_held`` and ``fresh_held`` at step 6
   * - ``rast_handshake`` destination side (same gates)
     - ``destination_staging``, ``_staged``, ``_settle``, ``_acknowledge``, ``_data``,
       ``_valid``, ``_update``
     - ``destination_busy``
     - proved for all four widths
     - 0.8 to 0.9 s each
     - ``destination_staged`` removed, ``settle_held`` at step 6
   * - ``rast_ahb_regs`` (fabric)
     - ``CTRL`` fields, ``h_scale``, ``y_offset``, ``y_gain``, ``cb_gain``, ``cr_gain``,
       ``timer_period``, the three command bits
     - ``busy``
     - proved
     - 0.93 s
     - ``~vid_alive`` removed, ``vid_clear_counters_held`` at step 5
   * - ``rast_video_fifo_write`` (video)
     - ``read_gray_seen``, ``format``, ``format_known``, ``line_state``, ``half_*``,
       ``field_parity``, ``carry_*``, ``write_binary``, ``write_gray``,
       ``write_pointer_gray``, the macro write registers, ``drop_increment_registered``,
       ``overflow_count``, and no port B write while closed
     - ``busy``
     - proved
     - 0.92 s
     - ``read_gray_synced != read_gray_seen`` removed, ``read_gray_seen_held`` at step 5
   * - ``rast_perf_counters`` (counter)
     - ``counted``, and in each of the three counters both halves, ``high_half_next``
       and ``high_full``
     - ``counter_enable``
     - proved
     - 0.66 s
     - ``counted`` removed, ``counted_held`` at step 4
   * - ``rast_display_readout`` (top readout)
     - ``rd_req``, ``rd_addr``, ``south_*``, ``north_*``, ``disp_valid``, ``disp_data``
     - ``readout_enable``
     - proved
     - 0.67 s
     - ``disp_valid`` removed, ``output_held`` at step 5
   * - ``rast_span_fanout`` (fan-out)
     - ``channel_*``, ``part_span_*``
     - ``fanout_enable``
     - proved
     - 0.69 s
     - ``part_span_valid`` removed, ``centre_valid_held`` at step 5
   * - ``rast_readout`` (partition readout)
     - ``read_valid``, ``data_valid`` held. ``read_macro``, ``read_bypassed``,
       ``data_macro``, ``data_bypassed`` by their valid bits. ``rd_valid`` and
       ``rd_data`` are output pin registers on the free clock
     - ``busy``
     - proved
     - 0.42 s
     - ``data_valid`` removed, ``data_valid_held``
   * - ``rast_rmw_engine`` (partition readout and update)
     - ``read_data`` from the first port A read after reset, port A and port B enables
     - ``busy`` with the terms above
     - proved
     - 0.75 s
     - ``read_stage_valid`` removed, ``read_data_held`` at step 4
   * - ``rast_partition`` enables
     - none, the terms that the engine and readout proofs use
     - ``update_enable``, ``readout_enable``
     - proved
     - 1.5 s
     - ``(|buffer_pending)`` removed, ``update_terms_covered`` at step 8

SBY's own lines for the engine, with and without the read stage term:

.. code-block:: text

   [../build/formal/gating_rmw_engine_proof] summary: successful proof by k-induction.
   [../build/formal/gating_rmw_engine_proof] DONE (PASS, rc=0)
   [../build/formal/gating_rmw_engine_drop_read_stage] summary:   failed assertion
       gating_rmw_engine.read_data_held at gating_rmw_engine.sv:114.7-114.62 step 4
   [../build/formal/gating_rmw_engine_drop_read_stage] DONE (FAIL, rc=0)

The counterexamples of the runs with one term removed read as follows, in cycles after
reset is released.

- ``~source_peer_alive``. The destination is seen alive, the first word is sent and
  ``source_request`` goes to 1. The destination is then reset, so ``source_peer_alive``
  falls and busy stays low. At the next edge ``source_request`` returns to 0 and
  ``source_fresh`` to 1, which a closed gate would block, and the word would not be sent
  again after the destination leaves reset.
- ``destination_staged``. A word is captured and staged. In the next cycle only the
  staged flag is high, so ``destination_settle`` counts from 0 to 1 with the gate closed.
  Gated, the count stays at 0, the commit never comes and the handshake stops.
- ``~vid_alive``. A ``COMMAND`` write sets ``vid_clear_counters``, and the video domain
  is reset in the next cycle. The bit should clear, but busy is low.
- Read pointer compare. The read side moves its pointer, the synchronizer shows the new
  value with no sample in the input register, and ``read_gray_seen`` would load it with
  the gate closed. Gated, the write side keeps the old read pointer and sees the FIFO
  fuller than it is.
- ``counted``. A strobe sets ``counted``, which must fall at the next edge with
  no strobe. A lost carry into the high half needs 65,536 counts, which BMC does not
  reach, so the failure shows on ``counted`` itself.
- ``disp_valid`` and ``part_span_valid``. The valid bit of the last stage
  is set, and with its own term gone the gate closes before the edge that clears it.
  Gated, the display sees the word twice, or every partition takes the chunk again.
  The partition readout's ``rd_valid`` and ``rd_data`` were first behind the gate as
  well, and its proof then failed at step 7 with ``rd_valid`` removed. They are now
  output pin registers on the free clock, and its seen-to-fail run removes
  ``data_valid``, which breaks ``data_valid_held``.
- ``read_stage_valid``. A sweep step is granted and read. In the next cycle only the
  read stage is valid, so the read data register misses the word, and the modify stage
  would decay the word that the register held before.
- ``(|buffer_pending)``. A chunk is expanded into hits, and the coalescing buffers issue
  in a cycle in which the update enable is low.

Findings
--------

No register covered here loses a change while its gate is closed. Two cases follow the
rule only in the weaker form that the plan allows for the readout flags, and one older
case breaks it.

- The read data registers of the four RMW engines moved to the partition readout gate.
  ``A_DOUT`` is not reset, so after a partition reset the register holds zero while the
  macro output keeps its last word. Without the gate the register would load that word
  at the first edge after reset, and with the gate closed it does not. This is harmless
  because the register is only read by the modify stage and the readout data stage,
  and both follow a port A read of their own that opens the gate for the load. The proof
  checks the rule from the first read after reset, and ``stale_read_data_unused``
  checks that the modify stage stays empty until then. The plan should list these
  registers beside the readout flags.
- The readout flags (``read_macro``, ``read_bypassed``, ``data_macro``,
  ``data_bypassed``) do change with the gate closed. A cover run outside the
  ``formal`` target reached a step in which both ``read_macro`` and ``data_macro`` change
  while busy is low. Their valid bits are then low, as the proof requires.
- The pipeline data registers of the RMW engines break the rule on the update gate,
  which they were behind before the clock-gating change. An exploratory BMC run of 12
  steps, outside the ``formal`` target, found ``read_stage_address``,
  ``modify_address``, ``write_address``, ``write_data``, ``last_write_address``,
  ``last_write_data``, ``prior_write_data`` and ``forward_prior`` loading new values
  while the update enable is low, from step 4. The valid bits, ``request_*``,
  ``sweep_wait`` and the counts did not fail in those 12 steps. Each of these registers
  is read with a valid bit that opens the gate for its own load. ``prior_write_data`` is
  the readout bypass word, and ``last_write_valid`` keeps the gate open for the edge
  that moves the bypassed write into it. This was checked by reading the RTL, not by a
  proof.

Two questions about the change are settled by the proofs. The write side's
``hold`` comes from the free alive synchronizer, and its busy keeps every moved register
still. ``destination_settle`` only moves while ``destination_staged`` is set, which the
``drop_staged`` run shows is the term that covers it.

Not checked
-----------

- The OR of each module's busy into its gate enable in ``rast_top`` was read, not
  proved. The partition side is covered by ``gating_partition_enables``.
- The read side of the input FIFO, the stream and the sequencer were not covered,
  because their gates are older than the change and no register moved behind them.
- Scan. ``test_enable`` is not modelled.
- Output equivalence of a gated module against its ungated form was not run. Sign-off
  keeps its own equivalence check.
