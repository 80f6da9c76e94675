Coverage and four-state check
=============================

Coverage
--------

The sign-off command's coverage check runs every bench run of ``rast_top_tb`` on the
RTL and asks for 90% of lines and of branches at each level. The partition is
measured where it stands in the top, through ``dut.u_partition_0``. Both runs were made
with signoff 1.6d on commit 2dedfa5, with the RTL and testbench unchanged in the
working tree:

.. code-block:: text

   signoff run signoff/rast_top.toml --only coverage -j 2
   PASS  coverage     3 of 3 items passed, 636 s
   lines     99.813 % (at least 90), 1070 of 1072 covered
   branches  99.125 % (at least 90), 453 of 457 covered

   signoff run signoff/rast_partition.toml --only coverage -j 2
   PASS  coverage     3 of 3 items passed, 608 s
   lines     100 % (at least 90), 220 of 220 covered
   branches  97.647 % (at least 90), 83 of 85 covered

Both levels were over the bar before any change, so the testbench was left as it was
and the figures after are those before.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``rast_top``
     - 99.81%
     - 99.81%
     - 99.12%
     - 99.12%
   * - ``rast_partition``
     - 100%
     - 100%
     - 97.65%
     - 97.65%

What no run reaches:

.. list-table::
   :header-rows: 1

   * - place
     - item
     - why no run reaches it
   * - ``rast_reset_sync`` line 23
     - ``test_mode`` arm
     - Every run holds ``test_mode`` at 0. The bypass is used only in scan.
   * - ``rast_sweep_engine`` line 56
     - ``pin_shift == 0`` arm
     - The sequencer turns a shift of 0 into 1 and resets its shift register to 1, so no
       partition in this design sees 0 with an accepted start.
   * - ``rast_decay_sequencer`` line 70
     - frame timer held at its largest count
     - It needs 2^24 - 1 core cycles (163 ms) without a frame start or timer request.
   * - ``rast_video_fifo_write`` lines 307 and 308
     - ``OVERFLOW_COUNT`` saturation
     - It needs 2^32 dropped samples, about a minute of overload.

Only the sweep engine's arm cannot be reached by design, and it is the one exclusion
proposed, for both configurations:

.. code-block:: toml

   [[coverage.exclude]]
   module = "rast_sweep_engine"
   text = ["(pin_shift == 3'd0) ? 3'd1 : pin_shift"]
   reason = "the decay sequencer maps a shift of 0 to 1 and resets its shift to 1, so a partition of rast_top never accepts a start with shift 0"

The other three are reachable and stay counted as misses. The test mode arm is left to
the scan simulation, and the two saturations are too long for a bench run.

Four-state simulation
---------------------

``scripts/xcheck.py`` compiles ``tb/rast_xcheck_tb.sv`` with the RTL files of the top's
design file in Icarus Verilog 13 and runs it. The SRAM wrapper takes the kit's
functional model (``RM_IHPSG13_2P_1024x32_c2_bm_bist`` with ``FUNCTIONAL`` defined, on
the ideal two-port core), and the clock gates take the kit's ``sg13g2_slgcp_1`` with its
latch primitive. The script prints PASS or FAIL as its last line and fails on a compile
error, a time-out (300 s for each step by default), a simulator error, a missing or
second verdict, or any unknown sample. It is run from the project root as
``python3 scripts/xcheck.py --out build/xcheck``.

The testbench runs the three clocks at their functional periods with fixed phase
offsets. All three resets are asserted together for 200 ns, the minimum length in the
interface specification, and released a few nanoseconds apart off the clock edges.
Traffic then runs for about 61 us of simulated time:

- readout requests on random addresses in about half of the ``clk_core`` cycles, from the
  first release to the end
- AHB-Lite reads of every register offset from 0x000 to 0x040, and writes of ``CTRL``
  and ``COMMAND`` (clear_raster and clear_counters)
- twelve lines of 240 samples, a luma ramp with varying chroma, in waveform mode with
  decay at shift 2 and then in vectorscope mode, a frame start every fourth line
- a 200 ns reset of ``rst_core_n``, ``rst_vid_n`` and ``rst_fab_n`` each alone, in
  mid-traffic, with an AHB write in the first cycle after the fabric reset

Data inputs that are don't-care are driven to X: ``vid_y`` and ``vid_c`` while
``vid_valid`` is low, ``disp_addr`` while ``disp_req`` is low, the AHB address and
control while ``ahb_hsel`` is low, ``ahb_hwdata`` outside a write data phase, and
``scan_in``. ``scan_en`` and ``test_mode`` are 0.

Every port is sampled at the rising edge of its own clock, from the moment the first
resets have been held for 200 ns (still in reset) to the end of the run:

.. list-table::
   :header-rows: 1

   * - port
     - checked
     - reason
   * - ``disp_ready``, ``disp_valid``
     - every ``clk_core`` edge
     - control
   * - ``disp_data``
     - every ``clk_core`` edge
     - the specification makes it 0 while ``disp_valid`` is 0, so it is never a don't-care
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``clk_fab`` edge
     - control, always 1 and OKAY
   * - ``ahb_hrdata``
     - the edge that ends each read data phase, and every edge while ``rst_fab_n`` is low
     - data bus, defined only in a read data phase and as 0 in reset
   * - ``scan_out``
     - not checked
     - scan data, with no value defined in functional use

The run on the unchanged RTL (seed 1, 9 s), repeated with the same figures after the
readout merge moved to column pairs (commit 3b4922f, ``make xcheck``):

.. code-block:: text

   XCHECK 6300 clk_core edges, 2017 with disp_valid high, 3058 clk_fab edges, 170 read data phases
   XCHECK 12 video lines, CHUNK_COUNT up to 308
   XCHECK PASS
   PASS

The testbench also fails when the traffic is too thin to judge: no valid readout word,
no read data phase, fewer than eleven lines, a ``CHUNK_COUNT`` that never left 0, or
``disp_ready`` still low more than 2,500 core cycles after ``rst_core_n`` is released.
With that limit lowered to 500 in a build copy of the testbench, both core resets
were reported and the run failed.

Bad input
---------

Two RTL files were copied into the build folder, each with the reset of one control
register removed, and ran the check with ``--replace``. Both fail:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``rast_decay_sequencer.sv``
     - ``core_ready`` without its reset
     - FAIL, 4003 unknown samples, ``disp_ready = x`` from 249.854 ns
   * - ``rast_display_readout.sv``
     - ``disp_valid`` without its reset
     - FAIL, 3 unknown samples, ``disp_valid = x`` at 211.022, 220.730 and 230.438 ns

The second one shows only in the two ``clk_core`` edges that the reset synchronizer
holds after the pin rises. A copy of ``rast_mapper.sv`` with its ``endmodule`` removed
fails at compile, and ``--timeout 3`` fails on the time-out, both with FAIL as the last
line and exit code 1.

Left out and weaknesses
-----------------------

- Icarus has no ``$past`` and no concurrent assertions, so the RTL is compiled with
  ``-gno-assertions``. That drops the in-flight bound in ``rast_span_fanout``, the two
  coalescing buffer assertions (hit into a full buffer, single match) and the two span
  buffer assertions (chunk range, overflow). The Verilator bench still runs all five.
- RTL semantics are optimistic: an X condition in ``if`` or ``case`` takes one arm, so an
  X can be hidden that a netlist would show. The netlists are simulated only by the
  sign-off command's gate simulation, in two states from random starts.
- The SRAM model is the functional one, with no timing and no X for a read and a write
  of one address at one edge. Icarus ignores the specify blocks of the cell library
  (it prints 68 warnings about their edge-sensitive paths), so no setup or hold
  violation makes an X.
- Only the ports are checked, with one phase arrangement of the clocks and one seed in
  the default run. The partitions' own outputs are seen only through the top's ports.
- ``test_mode`` and ``scan_en`` stay at 0, so the scan paths and the reset bypass are not
  exercised here.
- A missing reset on a register that every edge reloads shows only for the two edges of
  the reset synchronizer, and only because checking starts while the reset is still
  asserted.

STATUS in reset and held frame starts
-------------------------------------

The interface specification now gives ``STATUS`` while each domain is in reset
("Saaremaa-RAST interface", section "AHB-Lite registers"), and the testbench reads it
there. The held frame start check of the ``hazards`` run was made independent of the
length of the held line.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - expected
   * - ``reset_alone``
     - ``STATUS`` during a core reset in mid-traffic, at least four ``clk_fab`` cycles
       after ``rst_core_n`` falls
     - 0
   * - ``reset_alone``
     - eight ``STATUS`` reads back to back, the first with its address phase at the
       first ``clk_fab`` edge after ``rst_core_n`` rises
     - ``core_ready`` 0 and no bit falling in every read, 0x3 from the sixth read
   * - ``overflow``
     - ``STATUS`` during a held core reset with the stream idle
     - 0
   * - ``overflow``
     - ``STATUS`` 16 ``clk_fab`` cycles into a video reset with the stream held
     - 0x6
   * - ``hazards``
     - a frame start line right after a line on a held macro, 24 lengths
     - a decay running or pending once the stream is idle, and a marker pixel drawn
       before the frame start decayed exactly once

The old frame start check swept held lines of 90 to 109 words, where a flat line
stops the stream at a coalescing depth of 7, and gave the sweep at most 400 ``STATUS``
polls (about 1,600 core cycles) to appear after the release. A held line much longer
than that drains after the poll limit and fails with no fault. The check now waits for
``STATUS.stream_idle`` with a limit of four core cycles a chunk plus 2,000, which it
reaches only after reading the frame start word, and then asks for a decay. The held
line alternates between levels 160 and 191 (four chunks a word), so the FIFO has a
backlog and the stream stops at the same chunk whatever the clock phases. The lengths
are 1, 4, 16, 48, 200, 480 and 960 words (a line that never stops the stream up to a
whole line waiting in the FIFO), then 44 to 60 words around the stop, which
``CHUNK_COUNT`` gives from the 960-word line (193 chunks, 48 words). Held streams
longer than the FIFO are the overflow run's carried field start. The ``hazards`` run
grew from 237,496 to about 285,000 core cycles, inside its 4 ms watchdog.

The first text of the specification gave 0 during a core reset, and the RTL read 0x1,
with ``sweep_active`` set because the sequencer holds the automatic clear as pending
from the start of the reset. Both in-reset reads failed on RTL 3b4922f:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 227 s
         fail run/test=overflow: ... STATUS during a core reset with the stream idle:
           register 018 read 00000001, expected 00000000
         fail run/test=reset_alone: ... STATUS during a core reset in mid-traffic:
           register 018 read 00000001, expected 00000000
   ERROR coverage     1 of 2 items passed, 228 s

Software needs only that a core in reset is never taken for an idle and ready one, and
0x1 gives that as well as 0. The specification now gives 0x1 (the clear that follows
the reset counts as pending from its start), and the bench expects it. The RTL is
unchanged.

The release reads pass on the RTL. They return 0x1, 0x1 and then 0x3, so the clear and
the idle stream reach ``STATUS`` within two ``clk_fab`` cycles.

.. list-table::
   :header-rows: 1

   * - run folder
     - configuration
     - result
   * - ``build/tb-signoff-bench``
     - ``rast_top``, ``--only design,bench,coverage -j 2``, this testbench
     - bench FAIL 14 of 16 (above), coverage not measured
   * - ``build/tb-signoff-bench-a``
     - the same, with the two in-reset reads expecting 0x1, as the bench now does
     - bench 16 of 16, lines 99.81%, branches 99.12%
   * - ``build/tb-signoff-part-bench``
     - ``rast_partition``, the same as the line above
     - bench 14 of 14, lines 100%, branches 97.65%

Coverage is the same as before the change. All three runs used a copy of the checkout
with RTL 3b4922f, because the RTL in the working tree was being changed at the time.

Each new check failed once on a bad input, in build copies of the testbench with one
expected value or one stimulus changed, on RTL 3b4922f:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``STATUS`` in a core reset
     - 0x1 expected, against mutant 23 (reads 0x3), and 0 expected against the RTL
     - FAIL, see above and "Mutant runs"
   * - reads after the release
     - 0x2 expected from the sixth read
     - FAIL, reads 5 to 7 return 00000003
   * - ``STATUS`` in a video reset
     - 0x4 expected
     - FAIL, read 00000006
   * - held frame start
     - the frame start line sent with parity 1
     - FAIL at all 24 lengths: no decay running or pending (``STATUS`` 00000006), no
       sweep seen, marker reads 8 where one decay gives 4
   * - marker pixel
     - two decays expected for each frame start
     - FAIL at all 24 lengths, the first marker reads 4 where the patched value is 2

Not checked:

- ``STATUS`` during ``rst_fab_n`` has no read of its own. The existing assertion holds
  ``ahb_hrdata`` at 0 on every ``clk_fab`` edge of a fabric reset.
- The four-cycle bound is held only after the release. The in-reset reads come at
  least five cycles after ``rst_core_n`` falls.
- ``stream_idle`` during a video reset is read once, 16 cycles in, in one case.
- Every run uses seed 1 and one phase of the three clocks.

Bench build time
----------------

Every sign-off run of the testbench starts with a Verilator build, and CI makes five of
them (bench and coverage at both levels, and the mutant build). The runs themselves take
about 17 s together. Verilator inlines every timed task into the initial block that
calls it, so the run selection, which called all eleven runs from one block, became one
C++ function of 16 MB (212,782 lines in ``Vbench_rast_top_tb__0.cpp``), compiled by a
single compiler process. Each run now has its own initial block. The eleven runs print
the same lines as before, and the figures are:

.. list-table::
   :header-rows: 1

   * - build or run
     - before
     - after
   * - own build of the bench, ``make -j 4``
     - 5 min 16 s (5 min 37 s of CPU)
     - 1 min 8 s (2 min 54 s of CPU)
   * - ``rast_top --only design,bench,coverage -j 2``
     - 13 min 10 s
     - 3 min 49 s
   * - ``rast_partition --only design,bench,coverage -j 2``
     - 13 min 7 s
     - 3 min 50 s
   * - ``rast_top --only mutants -j 4``
     - 15 min 3 s
     - 9 min 34 s

The figures are wall times on a machine shared with other flow runs, so they vary by a
minute or so. The mutant draw is now set by its mutant runs, about 8 minutes at four
cores.

``.ci/run`` on a clean clone of commit f9d83e4 with an empty ``HOME``, its install step
included, on seven cores (8 to 14) beside a detailed route on the others, took 10 min 10 s
and ended with exit 0.

Wake-up after idle
------------------

The clock gates of the idle change close whenever their domain has nothing to do, so the
first transfer after an idle, and a transfer that arrives just as a gate closes, take
paths that the other runs rarely reach. Cases were added to four of the existing runs,
which keep their own initial blocks, and one step to ``hazards`` for a survivor of the
mutant draw. Every case idles until the gates it wakes have closed (300 core cycles,
several times what any gate needs), sends a lone transfer, and then sends the next one at
each edge from two before to two after the edge at which the gate closes again. The outcomes are checked against the model or the interface
specification, never against the gates themselves.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checked
   * - ``gating``
     - the model case ``wakeup``: three lines sent in steps of three samples, with a gap of
       0 to 41 ``clk_vid`` cycles inside each step and a rest of 150 after it, in waveform
       mode at ``H_SCALE`` 4095 (a column a sample), in vectorscope mode, and as single
       chunks a few core cycles apart
     - raster, ``CHUNK_COUNT`` and ``OVERFLOW_COUNT`` equal to the model, so no sample is
       lost or shifted when video resumes in mid-line (G4)
   * - ``gating``
     - the first request after an idle in each partition with its row, then pairs of
       requests accepted 1 to 14 edges apart, in one partition, across each pair and
       across the centre
     - every word equal to the model at exactly 8 cycles, the second request accepted at
       the edge it was driven for
   * - ``gating``
     - 258 vectorscope points that issue exactly 65,535 chunks, then two lone chunks, each
       after an idle
     - ``CHUNK_COUNT`` 0x0000_FFFF, 0x0001_0000 and 0x0001_0001 (G4)
   * - ``registers``
     - the first read of each register after an idle, then write pairs (``H_SCALE`` and
       ``LUMA``, or ``COMMAND.clear_counters`` and ``LUMA``) 0 to 11 idle ``clk_fab``
       cycles apart, each followed by a line, and clear pairs 0 to 8 cycles apart
     - zero-wait answers with the right data, both values in the core (the line's columns
       and level), ``CHUNK_COUNT`` cleared, and two sweeps (at least 2,048 core cycles) for
       two clears
   * - ``sweeps``
     - the frame timer enabled after an idle at periods of 1,028 to 1,044 core cycles, so
       its second request falls around the end of the first sweep
     - a marker pixel decayed exactly twice in every step
   * - ``reset_alone``
     - each reset alone and all three together, 200 ns, with every gate closed, then the
       first access that the specification allows, and after ``rst_core_n`` a line with
       no AHB transfer since the reset
     - first readout at the edge ``disp_ready`` rises, reads of ``ID`` ignored at the first
       two ``clk_fab`` edges and served from the third, the line drawn with the mapping
       written before the reset, counter snapshots, one request to each partition after
       the resets with no video since (G1)
   * - ``hazards``
     - four lines of full-height spans that leave counts of 1 to 4 falling with the level,
       then a decay at shift 2 while eight words of a top-band level of every macro are
       read in turn (the decay readout of the vectorscope picture reads every macro too)
     - every readout the old or the decayed word, and the exact raster after the sweep

The bench may not reach inside the design, because the sign-off command runs it on
netlists too, so the closing edges were found with a probe of the gate enables
(``tb/rast_gate_probe.sv``) that is bound into ``rast_top`` only by
``tb/gate_probe.sh``, outside sign-off. The probe also counts, between marks that the
bench sets, how often each gate stayed closed for one, two and three edges before a
transfer opened it again, which is a wake-up at the closing edge and one and two edges
after it, and the configuration and counter transfers of the four handshakes. It was run
on RTL 326e166 with seed 1, before the ``hazards`` step was added, which leaves the four
runs it covers unchanged:

.. code-block:: text

   tb/gate_probe.sh build/tbw-base/bench/models.sv build/tbw-probe gating registers sweeps reset_alone

It found these closing points:

- the top readout gate closes at n+3 and again at n+9 after a lone request accepted at
  n, and reopens at n+6, and the partition readout gate closes at n+7;
- the sequencer gate closes 1,035 edges after the first timer request opens it, so the
  periods of 1,028 to 1,044 put the second request from eight edges before that closing
  to eight after it.

.. list-table::
   :header-rows: 1

   * - gate
     - wake-ups at the closing edge, one and two edges after (probe counts)
     - run
   * - top readout
     - 32, 32, 160
     - ``gating``, readout pairs
   * - partition readout, each partition
     - 1, 1, 1
     - ``gating``, readout pairs
   * - fan-out
     - 35, 4, 3
     - ``gating``, mid-line video
   * - counter
     - 3, 35, 4
     - ``gating``, mid-line video
   * - stream
     - 3, 4, 3
     - ``gating``, mid-line video
   * - partition update, each partition
     - at least 4, 7, 3
     - ``gating``, mid-line video
   * - video
     - 28, 32, 20
     - ``gating``, mid-line video
   * - fabric
     - 13, 139, 4
     - ``registers``, write pairs
   * - sequencer
     - 1, 1, 1
     - ``sweeps``, timer pairs
   * - partition sweep, each partition
     - none, the shortest closed run is 5 edges
     - ``sweeps``, timer pairs

Offsets before the closing edge do not show as a closed run, since the gate then stays
open. For the readout gates, the timer and the AHB pairs they follow from the offsets the
bench drives. For the gates fed through the video crossing, the steps with no gap send
the second word while the first is still in the pipeline. The crossing gate stays closed
while the counter handshake waits for its acknowledge, so a closed run says nothing about
it. The probe instead counts counter changes against the return of that acknowledge, and
AHB address phases against the configuration send and acknowledge:

.. list-table::
   :header-rows: 1

   * - transfer against handshake step
     - offsets -2, -1, 0, +1, +2 (probe counts)
     - run
   * - counter change against the counter acknowledge
     - 409, 406, 401, 394, 384
     - ``gating``, mid-line video
   * - AHB address phase against the configuration send
     - 39, 15, 15, 9, 9
     - ``registers``, write pairs
   * - AHB address phase against the configuration acknowledge
     - 9, 9, 8, 7, 6
     - ``registers``, write pairs

Handshake transfers counted by the probe from the end of each idle reset to the next
mark, before any video or AHB write:

.. list-table::
   :header-rows: 1

   * - reset
     - configuration to core
     - configuration to video
     - counters from core
     - overflow count from video
   * - ``rst_core_n``
     - 1
     - 0
     - 1
     - 0
   * - ``rst_vid_n``
     - 0
     - 1
     - 0
     - 1
   * - ``rst_fab_n``
     - 1
     - 1
     - 1
     - 1
   * - all three
     - 1
     - 1
     - 1
     - 1

Each new check failed once on a bad input, in build copies of the testbench with an
expected value or the stimulus changed (``build/tbw-bad``, RTL 326e166):

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - mid-line video, all three phases
     - sample 101 of each ``wakeup`` video file left out
     - FAIL, ``CHUNK_COUNT`` 1220 against 1222, 6099 against 5890 and 216 against 104,
       and 7,637 raster words out of bounds after the first phase
   * - readout pairs
     - one pixel of the first pair's word expected one higher, and the second request
       expected one edge later
     - FAIL, ``word L=0 C=4..7 read 01010100, expected 01010101`` and ``second request
       accepted 1 edges after the first, driven for 1``
   * - carry
     - the counts without a carry (0x0000_0000 and 0x0000_0001) expected
     - FAIL, ``CHUNK_COUNT 00010000 after lone chunk 1``
   * - first reads after idle
     - ``ID`` expected as 0x5241_5355
     - FAIL, ``register 030 read 52415354``
   * - write pairs
     - the ``LUMA`` read back expected one higher, the previous step's gain expected for
       the line, and ``CHUNK_COUNT`` one higher
     - FAIL in all 24 steps, and ``lines after the write pairs: word L=53 C=0..3 read
       03040304, expected 06080608``
   * - clear pairs
     - the second write sends 0
     - FAIL at all nine gaps, ``sweeps ended 1056 core cycles after the writes, two need
       2048``
   * - timer pairs
     - one decay expected for each step
     - FAIL at all 17 periods
   * - resets from idle
     - the line after ``rst_core_n`` expected with the reset mapping, each counter
       expected one higher, the fabric snapshot expected 0, ``ID`` expected from the
       second edge, the first readout expected one edge after ``disp_ready``, and a lit
       word expected in each partition after the resets
     - FAIL on every one, for example ``fabric reset from idle, snapshot of the unchanged
       count: register 020 read 00000083, expected 00000000`` and ``read of ID at edge 2
       after the release returned 00000000``
   * - readout of every macro during the vectorscope decay (``hazards``)
     - the old value expected to decay at shift 1
     - FAIL, ``word L=10 C=0..3 read 06050606, expected 04030404..08070808``
   * - bands after a decay with every macro read (``hazards``)
     - the bands expected to decay at shift 1
     - FAIL, ``bands after a decay with a readout of every macro: 8192 raster words out of
       bounds``

The sign-off runs of the testbench as it now stands, all on RTL 326e166:

.. list-table::
   :header-rows: 1

   * - run folder
     - configuration
     - result
   * - ``build/tbw-top``
     - ``rast_top``, ``--only lock,design,bench,coverage -j 3``
     - bench 16 of 16, lines 99.82% (1,081 of 1,083), branches 99.13% (457 of 461)
   * - ``build/tbw-part``
     - ``rast_partition``, the same
     - bench 14 of 14, lines 100% (223 of 223), branches 97.70% (85 of 87)
   * - ``build/tbw-mutants``
     - ``rast_top``, ``--only mutants -j 3``
     - see "Mutant runs", section "Wake-up cases"

Coverage misses the same four places as before. The runs grew as follows, in core
cycles, between ``build/tbw-base`` (the testbench before this change) and
``build/tbw-top``:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``gating``
     - 86,534
     - 271,872
   * - ``registers``
     - 28,769
     - 108,544
   * - ``sweeps``
     - 285,670
     - 339,395
   * - ``hazards``
     - 233,536
     - 280,938
   * - ``reset_alone``
     - 77,296
     - 95,205

The sum of Verilator's wall times over the eleven runs was 16.1 s in ``build/tbw-top``
and 16.0 s in ``build/tbw-base``. Runs of the same testbench gave up to 18.9 s on the
shared machine, so the figure moves by a few seconds. The watchdogs of ``gating`` and
``hazards`` went from 3 to 4 ms and from 4 to 5 ms.

Not checked, or weak:

- A readout at the edge of the first read-modify-write write after an idle (the bypass)
  is not placed. That edge follows the video crossing, so no port-side stimulus can put a
  request on it, and a request an edge early or late returns the old or the new word,
  which the specification both allows.
- The partition sweep gate is never woken within four edges of its closing, because a
  pending sweep's start reaches the partition five edges after that closing at the
  earliest. A start during a sweep is excluded by the interface specification.
- The gates behind the video crossing are hit at the offsets that the clock phases of
  seed 1 give. Another seed gives other counts, and the probe run is the only record of
  them.
- The timer periods are centred on the closing edge the probe found. A change to the
  length of a sweep moves it, and the probe run must then be repeated.
- Which handshakes send after a reset is seen only by the probe. At the ports a send of
  an unchanged word is invisible, except the counter snapshot after ``rst_fab_n``.
- The carry into the high half of ``CHUNK_COUNT`` is checked after idles only, not at
  every offset from the closing of the counter gate, since each further carry costs
  65,536 chunks.
- The probe and ``tb/gate_probe.sh`` run neither in CI nor in ``make``, and the scan
  behaviour of the gates (G1) is left to ``make scan-sim``, which was not run here.
  Netlist simulation (the sign-off gatesim check) was not run.
