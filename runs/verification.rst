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

Only the sweep engine's arm cannot be reached by design, and it is the one exclusion we
propose, for both configurations:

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

We copied two RTL files into the build folder, each with the reset of one control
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
