Saaremaa-RAST design review
===========================

The plan was reviewed before design work began by working concrete cases
through it and recomputing its budgets. Each finding is recorded with its
failing case, its severity, the fix now in the plan (or the reason there is
none) and the testbench run, script or flow run that covers it. Testbench runs
are named by their ``+test`` name. R1 to R11 are the findings of that review.
R12 onwards are cases found on later readings of the plan, as the floorplan
and the RTL were brought up. The table is updated whenever a change to the
architecture is reviewed in the same way, and G1 to G5 come from the review
of the clock gating for the idle target.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two hits on one word in consecutive cycles, buffer empty. The second
       hit merges into the entry that leaves for the RMW engine at that edge,
       and its increment is lost. Flat bars count at half rate and shallow
       vectorscope segments come out dotted.
     - high
     - The entry being issued is left out of the match. The hit takes a new
       entry and the engine's forwarding joins the two.
     - ``hazards``
   * - R2
     - A decay of ``v - (v >> shift)`` stops at ``2^shift - 1`` (shift 3
       leaves 7 for ever), so a dead input keeps its last trace lit.
     - high
     - Decay is ``v - ((v + 2^shift - 1) >> shift)``, shift 1 to 7. A pixel
       at 255 reaches zero after 8 sweeps at shift 1 and 191 at shift 7.
     - ``sweeps``
   * - R3
     - Video stops, the FIFO drains and the stream gate closes. The
       write-pointer synchronizer is behind the gate, so returning video never
       makes the FIFO non-empty to the read side, and it overflows until a
       reset.
     - high
     - The pointer synchronizer, the empty compare, the read pointer and every
       gate enable are on the free-running clock. Only the output stage,
       mapper and interpolator are gated.
     - ``gating``
   * - R4
     - Idle with readout running. The read data registers at the macro pins
       are behind the partition gate, so a readout returns the last word an
       RMW captured.
     - high
     - The readout path after the pin register, the read data registers at
       the macro pins and the port A clocks are behind a partition readout
       gate of their own. It opens for a request in the readout pin register,
       which stays on the free clock, for a read in flight and for
       ``rd_valid``, and whenever the update gate opens, because RMWs and
       sweep steps read through port A too. The first fix left this path
       ungated, and it then held a quarter of the partitions' clock power in
       idle, which kept the idle ratio at 29.12% ("Idle power ratio" run
       record).
     - ``idle``, with every readout word checked, and the readout pairs after
       idle in ``gating``
   * - R5
     - A clear command with no video. The sweep runs through the gated RMW
       engines, whose gate enable does not count sweep requests, so the clear
       never ends.
     - high
     - The update gate enable counts sweep step requests, and the sequencer's
       gate opens on a clear command.
     - ``gating``
   * - R6
     - Overflow in mid-line drops single samples. The core counts columns
       from the words it reads, so the rest of the line shifts. In
       vectorscope mode Cb and Cr swap, a dropped line start joins two lines
       and a dropped field start skips a decay.
     - high
     - On a full FIFO the pair and the rest of its line are dropped and
       counted. A dropped field start is carried into the next word written.
       After a reset of either side writing starts at the next line start.
     - ``overflow``, and ``reset_alone`` for a reset in mid-line on each side
   * - R7
     - ``scan_en`` and ``test_mode`` registered at the partition pins. At
       capture the partitions still shift, then capture on the first unload
       pulse, so every pattern fails in the partitions while a shift-only
       check passes.
     - high
     - The clock, reset, ``part_index``, ``scan_en``, ``test_mode`` and scan
       data are not registered at the pins.
     - The scan simulation script (shift, one capture, unload through every
       chain of both levels), in the full sign-off pass
   * - R8
     - About 112 nets must pass the array centre in the 25 um horizontal
       channel (104 to 118 tracks), where the 352 partition pins also enter.
     - high
     - Readout is merged per pair on its own side of the centre, and a
       partition drives zero when it has no data. About 80 functional nets
       and 10 scan and test nets cross, against 118 tracks on the 0.42 um
       pitch. The partition pins are spread over about 400 um of each
       interface edge.
     - The top's global-route congestion map at the centre, recorded in
       ``runs/`` with its overflow, in the full sign-off pass
   * - R9
     - The top's own content (0.45 mm2) needs 0.87 mm2 at 52%, but a 1.6:1
       die with a 2x2 array leaves a full-height strip at least as wide as
       the FIFO's 385 um side, so the top cannot reach 52%.
     - high
     - No fix. No outline within the requirements holds the FIFO in less. The
       strip is as narrow as the macro and its pin band allow, which gives
       35.2% at the floorplan (run top-floorplan fc7d7b94, with the strip of
       R12), and the top's utilization is listed as a miss with this cause.
     - ``scripts/outline.py``, and ``scripts/utilization.py`` on the first
       floorplan of both levels
   * - R10
     - A partition port split of 3.7 ns inside and 6.0 ns outside uses the
       whole 9.708 ns period. Nothing is left for the 0.292 ns uncertainty or
       the 5% derate on the two levels' unshared clock branches, and a
       boundary path that meets both misses by about 0.56 ns when timed flat.
     - medium
     - Partition side 2.5 ns, top side 6.0 ns, 0.6 ns for OCV, 0.3 ns
       margin. The partition SDC sets its port delays to 6.9 ns.
     - The flat timing script at the slow and fast corners, in the full
       sign-off pass
   * - R11
     - Vectorscope bars with one sample per FIFO word need two reads a point,
       so a line takes about 2,800 of its 3,052 cycles (92%), leaving little
       for readout stalls and sweeps.
     - medium
     - The write side packs a sample pair into each word with a format bit.
       A line is 960 words and about 1,860 chunks.
     - ``workload`` in vectorscope mode with bars, FIFO high-water mark and
       overflow 0
   * - R12
     - A 400 um west strip leaves about 15 um beside the FIFO's pin side in
       R90 for its read registers and the signal nets of both ports, which do
       not fit.
     - high
     - A band of about 60 um is added beside the FIFO's pin side before any
       outline is frozen, and the partition and die are derived again at
       1.6:1. The strip is 460.32 um.
     - ``scripts/outline.py`` and the floorplan check
   * - R13
     - A flat line at level 64 whose last sample maps to 66. Partitions 1 and
       2 wake for that one chunk, and their update gate closes once it leaves
       the pin register for the span buffer. Its hits stay undrawn until
       another chunk reaches those partitions.
     - high
     - The update gate enable also counts a non-empty span buffer and a chunk
       held in the expander.
     - ``gating``
   * - R14
     - A core reset in mid-traffic. Asserted during a write, it can corrupt
       raster words through the macro's write port, and nothing clears them,
       so with decay off they stay on the display.
     - high
     - A clear sweep runs after every core reset, with ``disp_ready`` low and
       chunks held until it ends. The interface specification states that a
       core reset erases the raster.
     - ``reset_alone``
   * - R15
     - A clear and a decay that start close together. A start sent before the
       partitions have raised ``sweep_busy`` for the previous one, or while it
       is high, is ignored, so which sweeps run is not defined and a request
       can be lost.
     - medium
     - The sequencer holds one pending clear and one pending decay, and sends
       the next only after all four partitions have raised and dropped
       ``sweep_busy``, clear first.
     - ``sweeps``
   * - R16
     - An 8-entry span buffer against the interface specification's bound of
       six chunks reaching the pin register after almost-full is set. With
       the chunk already in the pin register the flag must be set at one
       entry, which the buffer holds in steady flow at one chunk per cycle.
       The flag is then up during normal streaming and the stream stops for
       a round trip every few chunks, far under 990 per mille.
     - high
     - The flag is set at three entries, so one expander stall does not stop
       the stream, and the buffer holds 3 + 1 + 6 = 10 entries.
     - ``throughput``
   * - G1
     - The gates' test input tied to ``test_mode``. Every gate is then open in
       shift and in capture, so no scan pattern observes an enable. A stuck-at-0
       on a partition readout gate's enable passes every pattern, and in the
       field an idle readout never returns ``disp_valid`` (the request reaches
       the pin register at n+2, port A is never clocked, and ``disp_valid`` is
       0 at n+8). While video runs the update enable holds the gate open, so a
       run with traffic passes too.
     - medium
     - The test input of every gate, the older stream, sequencer, update and
       sweep gates included, is tied to ``scan_en``. Shift still sees the free
       clock, and in capture each gate follows its enable, so the enable logic
       is observed through the registers that it holds. ``test_mode`` keeps
       the bypass of the reset synchronizers.
     - The scan simulation of the routed netlists (``make scan-sim``), and in
       ``reset_alone`` one request to each partition after a reset with no
       video since
   * - G2
     - An equivalence proof with each gate forced open cannot be built for the
       modules that need it most. ``rast_handshake``, ``rast_ahb_regs``,
       ``rast_video_fifo_write``, ``rast_readout`` and ``rast_rmw_engine``
       take their gated clock from the parent and have no test input to
       force, the handshake and the write side have two clocks, and a miter
       of a whole level holds four or more 1024x32 memories, which induction
       does not close. That proof was the only evidence that the write side's
       enable is complete.
     - medium
     - The gating rule is proved module by module: with the gated clock tied
       to the free one and the inputs free, a register that moves keeps its
       value after a cycle in which the module's enable term is low. A
       register that may change while its valid bit is 0 is proved through
       that bit instead. Each side of a handshake is proved alone, and each
       proof must fail with one enable term removed.
     - module proofs, ``formal/``
   * - G3
     - No bench case puts a transfer at the edge where a gate closes. The
       planned cases send the first transfer at the first closed edge and
       repeat it one cycle later, so the last open edge is never hit. For the
       top readout gate, which closes at n+3 and again at n+9 after a lone
       request accepted at n, requests with gaps of 0 to 3 cycles never meet
       the return of the first word (acceptance at n+5 and at n+7 to n+9).
     - medium
     - No design change. For every gate the testbench lets the design idle
       until the gate has closed and then sends the next transfer at every
       edge from two before to two after the closing, including the second
       closing of both readout gates, the top readout gate's reopening at
       n+6, the end of a sweep, the configuration handshake's send and
       acknowledge, and the counter handshake's acknowledge. The edges were
       found and the reached offsets counted with a probe of the gate
       enables that is bound into the design outside sign-off. The
       partition sweep gate can only be woken five edges after it closes,
       because a sweep start reaches it no earlier.
     - ``gating``, ``registers``, ``sweeps`` and ``reset_alone``, and the
       probe run ``tb/gate_probe.sh``
   * - G4
     - Three planned outcomes were wrong or could not be produced. A check
       that every handshake sends again after each reset fails on correct
       RTL, because a handshake sends again only when one of its own two
       sides was reset. Video that resumes in mid-line after a pause without a
       reset was expected to be discarded, which no rule says. A
       ``CHUNK_COUNT`` of 0xFFFF was to be forced by a clear, which sets 0,
       and a netlist run cannot force a register.
     - low
     - The bench expects each reset to resend through the two handshakes that
       have its domain as a side (``rst_core_n``: the core configuration and
       the core counters, ``rst_vid_n``: the video configuration and the
       overflow count, ``rst_fab_n``: all four). Video that resumes in
       mid-line is drawn as the model draws it, counting on from the line
       start. ``CHUNK_COUNT`` reaches 0xFFFF through 65,535 issued chunks.
     - ``reset_alone`` (each reset with every gate closed, a line after
       ``rst_core_n`` with no AHB transfer since), ``gating`` (mid-line case
       and the carry)
   * - G5
     - The documents disagreed with the change. The R4 row still gave an
       ungated readout path as its fix, the plan's own text counted two
       partition gates and called the readout path ungated, the interface
       specification said the handshakes repeat without pause, and the
       11.3% figure for the gates the limit needs held only for the partition
       readout gate, not the top one.
     - low
     - The R4 row, the plan's gate list and its list of what stays on the
       free clock, the interface's rule for when a word is sent and the
       11.3% sentence now describe the change.
     - ``idle``, which checks every readout word

The release 1.2 plan (spare cells in both levels, and ``CTRL.hold`` made on the late-kit top
by a metal-only ECO) was reviewed in the same way, and M1 to M5 are its findings. The current
release builds neither the top's spares nor the metal ECO, so the ``hold`` run named below is
in the patched testbench of commit d3eb825, where CI runs it, and not in the current CI.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The metal ECO routed in the ordinary ECO flow destroys and routes again the touched
       nets, and the router also moves neighbours and clock trunks; the flow re-places fillers
       and adds antenna diodes; spare flops with a tied reset need their reset nets rerouted.
       Base layers and untouched nets change.
     - high
     - Spare flops are wired in the base to their domain's clock, reset and scan chain, with D
       tied. The change is routed in a session that holds every untouched net; antennas are
       fixed by layer jumpers; no cell is placed, resized or removed and no filler or diode is
       added.
     - ``signoff run signoff/rast_top-metal.toml`` (at commit d3eb825) with ``[frozen]`` keeping
       base layers, clock tree, ports, pins, pin order and outline, and the rerouted-net figure
       against the list of touched nets. Not run: the current release has no spares in the top
       and builds no metal ECO.
   * - M2
     - Hold taken at the mapper's line start but applied at chunk issue, nine registers later,
       gates the tail of the line in which it is set and draws the tail of a held line on
       release.
     - medium
     - Hold acts where it is taken. The words of a held line are read from the FIFO and none
       enters the mapper's pipeline; a line in the pipeline finishes as it began.
     - ``hold`` (the four model cases with the raster compared exactly, a backlog, a set and
       clear before a line start, and the write swept across a short line's start, both modes).
       It fails on a copy of the patch that applies hold at chunk issue.
   * - M3
     - With a backlog, a held stream keeps the stream gate (bound 4) and the crossing and
       fabric gates (bound 24) open for thousands of edges after video ends.
     - medium
     - A held line drains from the FIFO at one word a cycle, so the bounds hold once the words
       ahead of it have gone. One case remains open: held words queued behind a drawn line whose
       chunks are late (after a stall, or behind a busy vectorscope line) drain only after that
       line's last chunk, and the stream gate's idle condition counts chunks, so the gates can
       stay open past their bounds for that many edges. The interface specification states it;
       no run exercises it.
     - ``hold`` (held lines that would overflow, then video stopped, with the stream idle and
       the FIFO's high-water mark bounded); ``make gate-check`` on the metal build's netlists is
       not run yet.
   * - M4
     - Spares at 1.5% of a level cannot give six flops within 100 um of every unit: the top
       needs at least 36 clusters, the channel pipeline runs 3,900 um, and the partition needs
       about 36 clusters against 26.
     - medium
     - The count is set per region: at least four flops and 24 gates within 150 um of each
       unit (doc/plan.rst, spare cells), by clusters of two flops and twelve gates placed in
       pairs.
     - ``make part-check-spares`` (CI) on the placed partition and ``make eco-spares`` on the
       ECO build's partition. The top places no spares in the current release, so the top's
       count is not met (``make top-check-spares`` at commit d3eb825).
   * - M5
     - A core reset alone while hold is 1 returns the core's copy to 0 until the configuration
       word is sent again; a line start in that window draws a line after the clear, which never
       decays on the frozen display.
     - medium
     - The line-start copy takes a value only once the configuration word has arrived since the
       reset (the handshake's destination valid); until then a line counts as held.
     - ``hold`` (16 core resets with hold 1 and line starts every second cycle, the raster zero
       after each clear, and an access in the first cycle after each reset). It fails on a copy
       whose line-start copy ignores the configuration's arrival.
