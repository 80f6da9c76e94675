Top sign-off, first full run
============================

The top was built with ``make top-final`` on commit 45e2d98 and the flow changes that
``runs/top_route.rst`` lists (``5_2_route`` 1bb8b2fd), around the signed-off partition's
views (``build/top/views``, written one corner a session from ``5_2_route`` 20f162d4).
Its GDS was written with the flow report's IR analysis off, because that report stops
on the supply fault below. The whole of sign-off ran on it with ``signoff run
signoff/rast_top.toml --record -j 10`` (signoff 1.6d).

Results
-------

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 17 s
   PASS  equiv        6 of 6 items passed, 20 s
   FAIL  crossings    7 of 10 items passed, 327 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  bench        16 of 16 items passed, 492 s
   FAIL  electrical   7 of 19 items passed, 534 s
   PASS  slack        39 of 39 items passed, 535 s
   PASS  routing      6 of 6 items passed, 553 s
   FAIL  grid         5 of 7 items passed, 568 s
   PASS  coverage     3 of 3 items passed, 880 s
   FAIL  clocks       20 of 22 items passed, 906 s
   FAIL  macros       10 of 11 items passed, 932 s
   PASS  power        5 of 5 items passed, 956 s
   ERROR ir           0 of 2 items passed, 957 s
   FAIL  lvs          10 of 11 items passed, 1019 s
   PASS  rtl          6 of 6 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1289 s
   FAIL  drc          3 of 5 items passed, 2784 s
   SIGNOFF FAIL rast_top (not signed off): 21 passed; failed: structure, crossings, macros, grid, ir, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +0.076 ns
   * - hold slack, worst corner
     - +0.032 ns
   * - power (workload, typical corner, the partitions at their own run's 19.05 mW)
     - 93.95 mW
   * - cells after synthesis
     - 12,955
   * - signal wire length
     - 1,070,600 um

Setup and hold slack is not negative at any corner in either mode, routing has no
marker, open or short, and antennas pass (the partition's inputs are not seen, for want
of antenna areas in its abstract, which is why the flow puts a diode beside each).

Misses and their causes
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and next step
   * - grid, macros, lvs, ir
     - VDD and VSS each in 3 pieces; the four partitions' supply pins and 56 TopMetal1
       straps cut off; IR not computed
     - The top's straps were moved a quarter pitch off the partitions', which left no
       top strap under the bridges across the horizontal channel. Commit b65b795 adds
       straps on the partitions' positions (checked at the floorplan); the top must be
       routed again with it.
   * - crossings
     - 2 crossings unlisted, 2 entries matching nothing
     - Synthesis keeps one register for equal flags, so the entries named registers the
       final netlist does not hold. The entries are renamed (commit 2d24335) and
       ``--only crossings`` passes on this layout.
   * - structure
     - 2 constant outputs and 7 unread inputs of the AHB port not listed
     - Listed with reasons (commit 8b70692); ``--only structure`` passes, 7 of 7.
   * - electrical
     - 17 pins over the 600 fF load limit (worst 707.7 fF), 2 diode inputs over the
       slew limit by 28 ps, the clk_fab root buffer with a fanout of 16 (at most 8)
     - No repair ran after global routing, which the flow's incremental route refused
       with overflow. These are for an ECO on the routed database, and the clk_fab
       root needs the same leaf limit as clk_core's tree.
   * - drc
     - 92 NBL.d and 93 NW.b1 markers along the FIFO macro's pin edge (x 400.8 um)
     - Cell wells 0.96 um from the macro, against the 2.2 um its buried n-layer and
       n-well need. Rows are cut 2.4 um from the macro now (commit 8bccf9a), not yet
       rebuilt.
   * - clocks
     - one clock pin at 191 ps of slew at the typical corner (at most 150),
       ``u_span_fanout.span_stop``
     - A leaf of the channel's clock branch; also for the ECO.

What the run left out or only noted: the kit's extra DRC rules and density, the insides
of the partitions and the FIFO macro in LVS and DRC (each passed at its own level, and
the partition's whole run is on the same GDS), glitch power, and equivalence with
``scan_en`` and ``test_mode`` other than 0, which the project's scan simulation covers.

Sign-off on the make signoff build
----------------------------------

``make signoff-top`` (``signoff run -j 3 --record signoff/rast_top.toml`` on cores 12 to
14) on the top of the ``make signoff`` clone: the partition of commit 401b091 and the top
flow of commit f2b202c, routed with 1,088 violations (``runs/top_route.rst``). It ran
beside the top's ECO and had not ended when this record was written; the checks reported
by then:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   FAIL  structure    7 of 8 items passed, 20 s
   FAIL  crossings    9 of 10 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 103 s
   FAIL  antenna      0 of 1 items passed, 126 s
   FAIL  grid         7 of 8 items passed, 613 s
   PASS  power        5 of 5 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 785 s
   PASS  slack        39 of 39 items passed, 786 s
   PASS  corners      12 of 12 items passed, 786 s
   PASS  constrained  19 of 19 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 1023 s
   PASS  sdc          22 of 22 items passed, 1024 s
   FAIL  routing      4 of 15 items passed, 1100 s
   PASS  placement    3 of 3 items passed, 1119 s
   PASS  coverage     3 of 3 items passed, 1667 s
   FAIL  ir           2 of 3 items passed, 1709 s
   FAIL  macros       11 of 12 items passed, 3907 s
   PASS  bench        16 of 16 items passed, 3933 s

``structure``, ``crossings``, ``grid``, ``macros`` and ``ir`` failed only on their pending
rows ("nothing fails under the pending row ...: remove the row"): on this layout the top's
supply is in one piece, its partitions reach the grid, and IR drop is computed. Those rows
are gone. ``routing`` fails on the 1,088 router violations (in sign-off's own check, 11 of
15 items), and ``antenna`` on 10 nets. ``slack`` passes every corner and mode. ``drc``,
``lvs``, ``electrical``, ``clocks`` and the rest were still running.

The project's own checks on the same build (``make`` targets run one by one on cores 0 to
7, since ``make signoff``'s graph would have built the top again; ``runs/top_route.rst``):
``xcheck``, ``flat-timing`` (func slow setup +0.175 ns, hold +0.081 ns; fast hold
+0.050 ns), ``insertion`` (3.703 ns at most against 5.1), ``check-topmetal2``,
``idle-power`` (11.83%) and ``scan-sim`` passed; ``top-check-floorplan`` failed on 33
cells in the FIFO's halo (``signoff/pending``), and ``part-check-floorplan`` and
``top-utilization`` did not run after it.

A second ``make signoff`` on the same clone, started when the top's route ended, was
stopped after two minutes: the partition's finish stage merged its GDS again (the flow's
merge rule always runs), the views' checksum, which then included the GDS, changed, the
views were written again, and the top's flow started over from synthesis. It was stopped in
global placement; the top's stages from ``3_4_place_resized`` to ``6_final`` were not
touched. The GDS is out of the checksum since commit d093286. ``make part-eco`` ran again
in it, since ``flow/eco/eco.tcl`` had changed (commit f2b202c), and gave the same result
(``banned instances 0``, ``kept in place 17382 (100.00%...)``, ``BANNED CELLS PASS``).

Checks on the top of commit 26fcf77
-----------------------------------

``signoff run signoff/rast_top.toml -j 3 --only routing,antenna,slack,electrical,clocks,grid,ir,lvs,structure,crossings,placement,macros,parasitics
--out build/so-top-quick`` on the top that ``make top-final`` built at commit 26fcf77 on the
``make signoff`` clone (cores 8 to 11). The DRC deck and the project-level checks were left out
of this run; the full sign-off run started beside it was stopped when the top was built again.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        31 of 39 items passed
   FAIL  routing      6 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          11 of 12 items passed
   figures: setup_slack_ns=-0.32488 hold_slack_ns=-0.131762 ir_drop_pct=0.262 router_violations=0 port_skew_ns=1.702

``routing`` and ``lvs`` failed only on their pending rows ("nothing fails under the pending row
...: remove the row"): the top routes with no open or short and its GDS matches the database.
What failed on the layout:

- slack: setup -0.325 ns at the slow corner, from a counter of the performance counters to the
  crossing gate's enable (7 of 4,745 endpoints), where the flow's repair had +0.044 ns; hold
  -0.132 ns at the fast corner on scan paths in the video configuration handshake and the
  readout (7 endpoints); pulse width on the FIFO's write registers, whose clock had no tree.
- electrical: the video gate's net carried 181 registers and the FIFO's read clock unbuffered
  (1,074 fF, fanout 181, slew 6.7 ns), because the placement repair had put a buffer on it and
  the tree builder skipped the net (CTS-0105).
- clocks: port skew 1.702 ns at the slow corner against 0.5: the display port registers
  (``u_readout.disp_data``) take their clock at 4.456 ns against a mean of 2.754 ns, at the far
  end of the readout gate's east arm, 1,900 um from the arm's tap at the crossing.
- antenna: 5 nets over the ratio (``vid_field`` on Metal2 at 728.86 the worst) after the one
  antenna round that the flow then allowed.

Commit 186a71c gives every gated clock its tree, keeps 0.4 ns of setup margin in the repair
after global routing and lets the antenna rounds run; the port skew stays open.

Checks on the top of commit 186a71c
-----------------------------------

The same ``signoff run --only`` on the top that ``make top-final`` built at commit 186a71c on the
same clone (from the clock tree on; global-route overflow 66, repair after global routing +0.403 ns
setup and +0.102 ns hold, first detailed route 695 s to 0 violations, antenna rounds at 98, 9 and
then 1 violation, final report worst slack +0.08 ns, ``6_final.odb`` sha256 622d4f616c14):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  placement    3 of 3 items passed
   OPEN  antenna      0 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 39 items passed
   OPEN  electrical   7 of 19 items passed
   FAIL  routing      6 of 7 items passed
   PASS  macros       11 of 11 items passed
   OPEN  clocks       16 of 22 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          11 of 12 items passed
   figures: setup_slack_ns=-0.748383 hold_slack_ns=-0.012431 ir_drop_pct=0.263 router_violations=0 port_skew_ns=1.629

``routing`` and ``lvs`` again failed only on their pending rows, which are gone. The video gate's
net has its tree. What fails:

- slack: setup -0.748 ns (5 endpoints) from ``u_decay_sequencer.busy_centre[0]``, clocked by the
  west channel branch beside the crossing, to ``u_decay_sequencer.raised[0]`` in the strip,
  through 1x cells on about 2,000 um of wire (the flip-flop's output at 274 fF and 1.7 ns of
  slew, an ``inv_1`` at 209 fF, a ``nor3_1`` at 147 fF and 2.8 ns); hold -0.012 ns on 2 scan
  paths.
- electrical: slew on 6 pins and load on 16 pins of the same kind of wire, fanout 16 at the
  fabric clock's first tree buffer.
- clocks: port skew 1.629 ns at the display registers (as on the earlier top), and 378 ps of
  clock slew at the typical corner on 15 pins of the decay sequencer's gated tree.
- antenna: ``vid_y[6]`` on Metal2 at its input buffer, ratio 439.

The full sign-off run of this top (``make signoff-top``, cores 12 to 14) and the top's ECO
(``make top-eco``, cores 0 to 7) were running when this record was written.

The project's checks on the same top (``make -k own-checks`` on the clone, cores 8 to 11), as far
as they had run when this record was written: ``xcheck`` PASS; ``flat-timing`` FAIL (func slow:
setup -0.797 ns, hold -0.011 ns; func fast: setup +3.755 ns, hold +0.031 ns; shift slow: hold
-0.011 ns), the same paths as sign-off's slack check; ``insertion`` PASS (clk_core 4.458 ns at
most against 5.1, partition pin 1.16 ns, partition pin to sinks 2.47 ns against 2.8);
``check-topmetal2`` PASS (0 shapes); ``top-check-floorplan`` and ``part-check-floorplan`` PASS
(0 cells in the FIFO's halo); ``top-utilization`` 35.48% at the floorplan and 36.63% placed.
``idle-power`` and ``scan-sim`` were still running.

The full sign-off run of the same top (``make signoff-top`` on the clone, cores 12 to 14, started
15:57) had passed lock, design, size, structure, equiv, placement, crossings, grid, bench,
parasitics, corners, macros, power, exceptions, constrained, sdc, ir, coverage, rtl and gatesim
when this was written. ``drc`` failed only on its pending row ("nothing fails under the pending
row rast_top:drc"): the kit's deck finds nothing in the top's GDS (density not checked), and the
row is gone. ``routing`` and ``lvs`` failed on their rows as in the ``--only`` run, and slack,
electrical, clocks and antenna as there.

The full run ended with:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2961 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL rast_top (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, faults, record

``routing``, ``drc`` and ``lvs`` failed only on their stale pending rows, which are gone; ``slack``
failed on the setup and hold misses, which now have a pending row of their own.

The rest of the project's checks on that top: ``idle-power`` PASS, 11.90% of the workload's
standard-cell power at idle (limit 15%; 1,410 drivers without parasitics and 51 partly, 99.40% of
standard-cell pins annotated, 3,827 SPEF references to antenna diodes missing from the netlist);
``scan-sim`` PASS (13,365 scan flops on 12 chains, 6 patterns, 76,974 bits compared, 0
mismatches, 536 flops masked behind the FIFO macro's outputs).

make signoff at commit fab182f
------------------------------

``make signoff`` on a clean clone of commit fab182f (``/work/rel5``, build folder
``/var/cache/rast-rel5`` empty at 21:40:48; the log also holds the last lines of an earlier start
of the same clone, which was stopped before this one began). Partition and top were built from
synthesis in the one run, unstopped. What had been read when this record was written (23:15):

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top (``signoff run signoff/rast_top.toml`` in full, started 22:31), the lines it had printed:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, ir, lvs, parasitics, corners, bench,
         macros, exceptions, constrained, sdc, coverage
   FAIL  slack        39 of 40 items passed   (only: nothing fails under the pending row rast_top:slack)
   OPEN  antenna      vid_y[6] on Metal2 at input380/A, ratio 445.89 against 200
   OPEN  electrical   u_stream.u_fifo.u_memory.u_macro/A_DOUT[17] 69.27 fF against 64 (slow, func and shift)
   OPEN  clocks       port_skew/func/slow/clk_core 0.686 ns against 0.5: disp_data[19] at 3.615, mean 2.929,
                      28 of 52 port registers over
                      slew/typ 183.82 ps against 150 at u_decay_sequencer.sweep_start/CLK, 9 of 2261 pins over

Every setup and hold item passes, in both modes at every corner; the worst paths in the
reports: func slow setup +0.668 ns, hold +0.044 ns; typical hold +0.073 ns; fast hold +0.036 ns.
The slack row of ``signoff/pending`` is removed. Printed later: ``PASS drc 3 of 3`` (2,747 s; the
kit's deck, density not checked), ``PASS gatesim 22 of 22``, ``PASS rtl 6 of 6``. Routing, grid,
placement, power, mutants and the verdict had not printed when this was written.

The port skew check holds the registers on port paths within 0.5 ns of the clock's mean arrival
at the registers (``signoff help timing``, clocks); the reference it reports for ``clk_core`` is a
strip register at 2.928 ns. The 49 east-edge port registers took their clock at 3.317 to 3.795
ns in an OpenSTA session on this top with sign-off's slow SPEF (the delayed ones west of the
crossing at 3.69 to 3.71, the display data at the east arm's far end at 3.53 to 3.80). The
flow's ``port_clock.tcl`` delays early port registers toward the port registers' own mean,
which is not the mean that sign-off holds them to; on the development build dev4 the clock's
mean came out at 3.424 ns and the same check passed at 0.311 ns. The strip's gates now drive
their trees' roots directly (commit fab182f), which moved the strip's registers, and so the
mean, earlier. Not yet changed: bringing the east arm's port registers to the clock's mean.

The project's checks on that top (``make own-checks`` in the same run):

.. code-block:: text

   FLAT TIMING PASS   func slow setup +0.300 hold +0.049; func fast setup +3.915 hold +0.039 (ns)
   INSERTION PASS     clk_core 3.664 ns at most (limit 5.1); partition pin 1.194, pin to sinks 2.470
   TopMetal2 PASS     0 shapes in either GDS
   IDLE POWER PASS    12.45% of workload standard-cell power (limit 15%)
   scan simulation    partition: 15,888 bits compared, 0 mismatches, PASS
                      top with partitions: 76,974 bits compared, 0 mismatches, PASS
   XCHECK PASS

The top's global route left 93 units of overflow; detailed routing reached 0 violations after
15 iterations and 0 again after each antenna round. The picture in ``doc/images`` is of this
top's GDS. Its ECO (``make top-eco``, full route in each round) was in its first round.

make signoff at commit d0587ef: SIGNOFF PASS
--------------------------------------------

``make signoff`` on a clean clone of commit d0587ef (``/var/cache/rast-rel8``, build folder
empty at the start, 05:30). At 06:09, while the top was being placed and before any sign-off
run of the top, the clone was fast-forwarded to d64f2c9, which differs from d0587ef only in
``signoff/pending`` (the three top rows under which nothing had failed on dev7) and in
``runs/``; every sign-off run of the top read d64f2c9. The flow, RTL and constraints are the
same in both. The top's databases are those of dev7 (``6_final.odb`` sha256 e0cd786fb484 in
both), and the partition's are those of the earlier runs (e8b03e955bdb). The top's
``signoff run signoff/rast_top.toml -j 3 --record`` ran from 06:42 to 07:38 (on cores 8 to 14,
moved there from 12 to 14 while the partition's ECO sign-off shared them):

.. code-block:: text

   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   slack       setup +0.375 ns (func slow, u_perf_counters.u_stall_cycles.low_half[15] to
               u_counters_core.source_hold[92]); hold +0.043 ns (func fast), +0.247 ns (slow)
   clocks      port skew clk_core 0.417 ns (at most 0.5; u_perf_counters.u_chunk_count.
               high_half_next[5] at 3.282, mean 2.865), clk_vid 0.093, clk_fab 0.068;
               clock slew 90.1 ps at the typical corner (at most 150)
   electrical  worst slew wire4542/A 2.259 ns (at most 2.507); worst load A_DOUT[6] 15.68 fF
   antenna     0 nets break an antenna rule
   drc         pass, 862 rules of the kit's deck, 2,788 s (density not checked)
   lvs         pass, 234,568 instances, 17,595 nets and 193 ports compared
   ir          0.199% on VDD (2.39 mV), 0.161% on VSS (1.93 mV)
   power       88.58 mW on the workload run, typical corner
   mutants     all 26 of 30 (86.7%), control 18 of 20 (90%), the survivors of "Mutants"
   gatesim     22 of 22 (synthesis and final netlists, eleven runs each)
   size        12,980 cells (at most 33,000), 22,000 planned

The partition of the same run: ``SIGNOFF PASS rast_partition`` (29 passed) and
``SIGNOFF PASS rast_partition-eco`` (30 passed).

The project's checks on the same build (``make own-checks``, in the run):

.. code-block:: text

   XCHECK PASS
   FLAT TIMING PASS   func slow setup +0.298 hold +0.240; func fast setup +3.897 hold +0.049 (ns)
   INSERTION PASS     clk_core 3.676 ns at most (limit 5.1); partition pin 1.201, pin to sinks 2.475
   TopMetal2 PASS     0 shapes in either GDS
   floorplan          every item PASS (die 1.601:1, channels 24.78 and 24.96 um, macros, halos)
   utilization        35.48% at the floorplan, 36.63% placed (R9, listed in signoff/pending)
   IDLE POWER PASS    12.49% of workload standard-cell power (limit 15%)
   scan simulation    partition: 15,888 bits compared, 0 mismatches; top with partitions:
                      76,974 bits compared, 0 mismatches

The picture ``doc/images/rast_top_routed.png`` is of this top's GDS (``make top-routed-picture``).

Release 1.0: make signoff at 71f71cd
------------------------------------

``make signoff`` on a clean clone of commit 71f71cd (``/var/cache/rast-rel9``, build folder
empty at the start, 09:27; log ``/var/cache/rel9-signoff.log``), on a new machine, so nothing
of the earlier runs was at hand. Both levels were built from synthesis, both ECOs ran from the
frozen databases of the same run, and all four sign-off runs (``--record``) and both sets of
the project's checks ran in it. It ended at 12:58 with status 0. The top's databases equal
those of the d0587ef run above (``6_final.odb`` sha256 e0cd786fb484, partition e8b03e955bdb),
so the frozen figures repeat to the digit:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rast_top-eco: 31 passed; not applicable: rebuilt, faults, record

The top, frozen build: setup +0.375 ns, hold +0.043 ns, clock port skew 0.417 ns, clock slew
90.1 ps, IR 0.199% on VDD and 0.161% on VSS, 88.58 mW, mutants 26 of 30 and 18 of 20. The top's
global route left 97 units of overflow (``signoff/pending``); detailed routing reached 0
violations in its third iteration.

The top, ECO build (``rast_top-eco``, figures as printed):

.. code-block:: text

   slack       setup +0.767 ns (func slow, FIFO write-alive synchronizer to the FIFO's A_MEN);
               hold +0.028 ns (func fast, u_stream.u_mapper.product_vector to output_level_0[0]),
               +0.185 ns (slow)
   clocks      port skew clk_core 0.334 ns (at most 0.5), clk_vid 0.094, clk_fab 0.089;
               clock slew 106.6 ps at the typical corner (at most 150), 0 of 2,261 pins over
   electrical  0 pins over slew, capacitance or fanout limits at any corner; worst slew
               B_DIN[15] of the FIFO 0.192 ns (at most 0.595)
   frozen      ports, logic, pins, pin order and outline: 0 changes
   antenna     0 nets break an antenna rule
   drc         pass, 862 rules of the kit's deck, 3,284 s (density not checked)
   lvs         pass, 232,810 instances, 17,615 nets and 193 ports compared
   ir          0.179% on VDD (2.15 mV), 0.167% on VSS (2.00 mV)
   power       89.62 mW on the workload run, typical corner
   mutants     all 26 of 30 (86.7%), control 18 of 20 (90%)
   gatesim     22 of 22

The project's checks on both builds (``make own-checks`` and ``make own-checks-eco`` in the run):

.. code-block:: text

                      frozen build                     ECO build
   XCHECK             PASS                             (frozen only)
   FLAT TIMING        func slow +0.298 / +0.240        func slow +0.241 / +0.189
   (setup / hold, ns) func fast +3.897 / +0.049        func fast +3.807 / +0.049
   INSERTION          clk_core 3.676 ns at most        clk_core 3.736 ns at most (limit 5.1)
   TopMetal2          0 shapes in either GDS           0 shapes in either GDS
   floorplan          every item PASS                  (reads the frozen placement)
   IDLE POWER         12.49%                           12.55% (limit 15%)
   scan simulation    0 mismatches in 15,888 and       0 mismatches in 15,888 and
                      76,974 bits                      76,974 bits
   banned cells       -                                0 banned; partition 17,382 of 17,382
                                                       kept, top 14,250 of 14,252 (99.99%)

The release bars then ran on the same clone, each with its own ``--out``: ``rast_partition``
and ``rast_partition-eco`` on cores 8 to 11 (above), ``taskset -c 0-5 signoff run
signoff/rast_top.toml -j 6 --release --out /var/cache/rel9-release-top`` (12:06 to 12:29) and
``taskset -c 0-7 signoff run signoff/rast_top-eco.toml -j 8 --release --out
/var/cache/rel9-release-topeco`` (12:59 to 13:20):

.. code-block:: text

   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rast_top-eco: 32 passed; not applicable: rebuilt, faults

The release runs' figures lie within 2% of the recorded ones (``record``, 22 of 22 items, at all four).
With ``--release`` the DRC note says the kit's extra rules were not run, the release being over
10,000 cells, and density was not checked.

make signoff at commit 8e98c43
------------------------------

This run was meant to be release 1.1. Commit 8e98c43 carries the antenna areas in both
abstracts (the 348 boundary diodes replaced by the antenna repair after global routing), the
partition views written at the top's input slews with derated checks, and the new own checks
``make model-timing`` and ``make gate-check``. ``make signoff`` ran on a clean clone (build folder
empty, 18:26 to 20:44, with CI and other runs beside it). Two steps failed, so it is not a
release.

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   Error: eco.tcl, 187 RSZ-0074                        (make top-eco, round 3)
   MODEL TIMING FAIL                                   (make own-checks)

The partition's databases repeat release 1.0's (``6_final.odb`` e8b03e955bdb). The top is new:

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0 (71f71cd)
     - 8e98c43
   * - overflow after the first global route
     - 97
     - 131
   * - antenna diodes (global route, detailed route)
     - 348 boundary and the repair's
     - 39 and 40, plus 57 jumpers
   * - sign-off setup, hold
     - +0.375 ns, +0.043 ns
     - +0.388 ns, +0.062 ns
   * - clock port skew, clock slew
     - 0.417 ns, 90 ps
     - 0.342 ns, 98 ps
   * - static IR drop (VDD)
     - 0.199%
     - 0.171%
   * - flat timing, func slow / fast (setup, hold)
     - +0.298 / +0.240, +3.897 / +0.049
     - +0.300 / +0.288, +3.943 / +0.061
   * - insertion on ``clk_core``
     - 3.676 ns
     - 3.680 ns
   * - idle power ratio
     - 12.49%
     - 12.37%

Sign-off's antenna check found no net over a rule at the top, now that it reads the
partition's gate and diffusion areas. ``signoff run --release`` passed for ``rast_partition``
(30 passed) and ``rast_partition-eco`` (31 passed) on this build. The top's release run was
stopped to free cores for the next build.

The own checks passed except one: flat timing, insertion, TopMetal2, floorplan and
utilization, idle power, scan simulation (0 mismatches in 15,888 and 76,974 bits), the four-state
run, and the gate closing check on the routed netlists (every gate within its bound, the same
figures as on release 1.0). ``make model-timing`` failed on the top's own view: input hold of
``vid_c[7]`` 81 ps optimistic at the slow corner. The antenna repair had left a few video inputs
with long wires to their first cell (0.243 pF on ``vid_c[7]`` against 0.104 pF), and the view
times such a wire from an ideal ramp while a reader drives the pin as one lumped load. The
writer now corrects the data pins' checks as it already corrected the clock pins'
(commit ad7da68), and the check then passed on this build and on release 1.0's
(``runs/timing_models.rst``, section "Data pins of the top").

The top ECO stopped in its third round. ``repair_design`` had split a net, and ``repair_timing``
could not build a tree from the global route of ``net3435`` (driven by ``fanout3436``, with an
antenna diode on it): "found route to 1 pins, expected 6". Ending and restarting the incremental
route (commit df5e6d6) and a global route of the whole design both left the net so. Since commit
0a46373 the repair runs once more on placement parasitics when it stops on RSZ-0074. Round 3 was
then run again from round 2's database of this build, followed by the rest of the ECO recipe,
with the commands of ``flow/eco/rules.mk`` typed out: 39 hold buffers, 78 nets routed again, 0 violations, 0 banned cells and
14,023 of 14,029 other instances kept (99.96%).

The ECO build's top was then signed off on that database (``signoff run
signoff/rast_top-eco.toml -j 4 --record`` in the clone, 20:48 to 21:52). Setup read +0.659 ns
and hold +0.028 ns, and 29 checks passed, but routing and DRC failed on one spot:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2549 s
           fail rules/Metal_Spacing/TopMetal1: 1 in .../routing/violations.txt: net5069 and net5084 at 272.050 1061.130 um
   FAIL  drc          3 of 4 items passed, 3519 s
           fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (272.05, 1061.13) in rast_top
   SIGNOFF FAIL rast_top-eco (not signed off): 29 passed; failed: routing, drc; not applicable: rebuilt, faults, record

Two TopMetal1 wires, of ``net5069`` (from ``u_stream.u_fifo.u_write.sample_c[4]``) and
``net5084``, run side by side for 46 um with 1.46 um between them, against the layer's spacing
of 1.64 um. Both come from the ECO's first round, which routed every signal net again because
it changed over 1,000 nets. Its detailed route ended with 0 violations by the router's own
checker, and rounds 2 and 3 left the two nets alone. The wires lie 3.1 um apart, which is off
the 2.28 um TopMetal1 track pitch of the platform. OpenROAD's ``drt::check_drc`` over the
whole ECO database (1 min 48 s on two threads) reports exactly this violation, so the ECO now
runs that check after each detailed route and routes the nets that either report names again.
The new procedure was tried on the ECO's final database of this build in a session of its own
(two threads, 22 minutes): the check named ``net5069`` and ``net5084``, both lost their wires
and were routed again, the detailed route ended with 0 violations, and the check then found
none. The ECO has not been run through with it, nor signed off.

``make -k own-checks-eco`` ran on the same ECO database (nice 5 on three cores shared with the
next build, 20:50 to 22:32). Flat timing passed (func slow +0.233 / +0.126 ns, fast +3.875 /
+0.048 ns), as did insertion (3.818 ns at most on clk_core), TopMetal2, idle power (12.42%), the partition's
scan simulation (0 mismatches), the gate closing check, the banned-cell count (0 at both
levels) and ``make model-timing`` with the writer of ad7da68. The top's scan simulation failed:
its ``vvp`` run hit the script's time limit after 3,536 s, on cores that two other builds were
using. It passed in 0 mismatches on release 1.0's ECO build and was not run again.

The whole top ECO was then run again on the frozen top of this build with the ECO of commit
0b0c9f1, into a work folder of its own and with the commands of ``flow/eco/rules.mk`` typed out
(22:21 to 22:53). In round 1 the new check found 2 violations, whose 3 nets were routed again,
and the round ended with 0. Round 2 left setup at +0.064 ns in the ECO's own timing, so round 3
changed nothing and ``repair_timing`` never reached the RSZ-0074 net. 0 banned instances and
14,023 of 14,029 other instances kept (99.96%).

Sign-off of that ECO database (``signoff run signoff/rast_top-eco.toml -j 12 --out``, a folder
of its own, 22:54 to 23:22):

.. code-block:: text

   PASS  routing      7 of 7 items passed, 269 s
   PASS  drc          3 of 3 items passed, 1334 s
   SIGNOFF PASS rast_top-eco: 32 passed; not applicable: rebuilt, faults

Setup +0.651 ns, hold +0.030 ns, clock port skew 0.307 ns, clock slew 102 ps, static IR drop
0.178%. This is a development run on the build of 8e98c43 with the ECO of 0b0c9f1, not a
release: the frozen levels were built by 8e98c43, and the project's checks were not run on
this ECO database.

``make -k own-checks-eco`` on that ECO database (23:23 on, quiet machine) had passed by 00:03
flat timing (func slow +0.233 / +0.119 ns, fast +3.886 / +0.044 ns), insertion (3.817 ns at
most on ``clk_core``), TopMetal2, idle power (12.42%) and the partition's scan simulation (0
mismatches). The top's scan simulation, the gate closing check, the banned-cell count and
``make model-timing`` had not ended, and are not recorded.

Release 1.1: make signoff at 13daa20
------------------------------------

``make signoff`` on a clean clone of commit 13daa20 (``/var/cache/rast-rel13``, build folder
empty at 00:16, ended 03:06 with status 0; the machine ran nothing else but this run's own
release bars and hand-off). The commit carries the fixes of ad7da68 (data-pin correction of the
top's view), 0a46373 (repair again on placement parasitics after RSZ-0074) and 0b0c9f1
(``drt::check_drc`` after each ECO detailed route). All four sign-off runs passed:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rast_top-eco: 31 passed; not applicable: rebuilt, faults, record

The frozen top's ``6_final.odb`` is sha256 698e7c951887, the database of the run at 8e98c43, and
its figures are those of that run: setup +0.388 ns, hold +0.062 ns, clock port skew 0.342 ns
(``clk_core``, slow), clock slew 98 ps, static IR drop 0.171% on VDD and 0.164% on VSS, no net
over an antenna rule, 88.55 mW. The top ECO ran its three rounds through: in round 1, which
routed every signal net again, the check after the detailed route found 2 violations and
their 3 nets were routed again, ending with 0; round 2 routed with 0 left; round 3 changed
nothing. 0 banned instances, 14,023 of 14,029 other standard-cell instances kept in place
(99.96%). The ECO top's ``6_final.odb`` is sha256 e048ab4f1de6, the database of the
development run recorded in the previous section, and its sign-off gave setup +0.651 ns, hold
+0.030 ns, clock port skew 0.307 ns, clock slew 102 ps, static IR drop 0.178% on VDD and
0.169% on VSS, 89.57 mW.

``make own-checks`` and ``make own-checks-eco`` passed, every target of both:

.. list-table::
   :header-rows: 1

   * - check
     - frozen build
     - ECO build
   * - four-state run (``make xcheck``)
     - pass
     - (frozen build only)
   * - flat timing, func slow: setup, hold (ns)
     - +0.300, +0.288
     - +0.233, +0.119
   * - flat timing, func fast: setup, hold (ns)
     - +3.943, +0.061
     - +3.886, +0.044
   * - insertion on ``clk_core``, slow
     - 3.680 ns (partition pin 1.209 ns, pin to sinks 2.470 ns)
     - 3.817 ns (partition pin 1.306 ns, pin to sinks 2.511 ns)
   * - Liberty views against flat timing (``make model-timing``)
     - pass, every class within 35 ps
     - pass
   * - TopMetal2
     - no shape
     - no shape
   * - floorplan and utilization (``top-check-floorplan``, ``part-check-floorplan``,
       ``top-utilization``)
     - pass; top 35.5% at the floorplan, 36.6% placed (the pending R9 miss against 52%);
       partition 52.3%
     - (frozen build only: the ECO moves no macro, pin or outline)
   * - idle power ratio
     - 12.37%
     - 12.42%
   * - scan simulation, partition and top
     - 0 mismatches in 15,888 and 76,974 bits
     - 0 mismatches in 15,888 and 76,974 bits
   * - clock gate closing check, routed netlists
     - pass, 11 runs
     - pass, 11 runs
   * - banned instances
     - (ECO build only)
     - 0 at both levels; 17,382 of 17,382 (partition) and 14,023 of 14,029 (top) kept

Release bars on the same build, each into a folder of its own: ``taskset -c 0-6 signoff run
-j 6 --release --out /var/cache/rel13-release-top signoff/rast_top.toml`` (02:05 to 02:24) and
``taskset -c 0-7 signoff run -j 8 --release --out /var/cache/rel13-release-topeco
signoff/rast_top-eco.toml`` (02:52 to 03:09):

.. code-block:: text

   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rast_top-eco: 32 passed; not applicable: rebuilt, faults

The top's release mutant draw leaves 1, 9, 20 and 23 (all) and 93 and 106 (control) in both
builds, as in release 1.0: the release counts the bench's own runs, so the frame timer's fill run, which
catches 9 in ``make signoff``'s mutant check, does not count there, and the gate closing check
that catches 23 is the project's own (``runs/mutants.rst``).

Seen in this run and left:

- A file ``route_detailed`` appeared again in the project root during the top ECO (01:53:22,
  the time of round 1's cleanup route). Its content equals, byte for byte, round 1's global
  congestion report ``eco_congestion_1.rpt``; the cleanup route's own report, named since
  commit 1566565, was not written, since that route had no overflow. A probe session on the ECO
  top's final database (``global_route -congestion_report_file first.rpt`` with overflow, then
  ``-start_incremental`` and ``-end_incremental -congestion_report_file end.rpt`` from inside a
  procedure) wrote the first report again at ``-end_incremental``, into the working folder,
  under the name ``\r``. The router apparently keeps a reference to the first call's file name
  after that string is gone (an inference from the two names seen, not read in its source). So naming the report in 1566565 cannot remove it. Left
  as it is: the file does not enter the build, and a workaround (running the incremental end
  from the reports folder) was not tried.
- The partition ECO's new check after the detailed route names one Metal2 spacing in round 1,
  on ``g_macro[3].u_coalesce_buffer.entry_address[5]`` at (1264.04, 644.85) um, over the pins of
  an ``sg13g2_a221oi_1``. Three cleanup routes of the net left it, and the flow went on as it
  is written to. The router's own report, sign-off's routing check and the kit's DRC deck
  find nothing there.

make signoff on a clean clone of commit bab0e29
-----------------------------------------------

``make signoff`` on a fresh clone of commit bab0e29 with an empty build folder, started at 14:32.
Both levels, the FIFO_LEVEL ECO and the late-kit ECO of both levels were built from committed
files, and these steps had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/rast_partition.toml``
     - SIGNOFF PASS, 29 passed; setup +0.122 ns, hold +0.081 ns
   * - ``signoff run signoff/rast_partition-eco.toml``
     - SIGNOFF PASS, 30 passed; setup +0.095 ns, hold +0.096 ns; 17,829 of 17,829 kept, 0 banned
   * - ``signoff run signoff/rast_top.toml`` (frozen top)
     - SIGNOFF FAIL, 26 passed; failed: drc; open: routing, antenna, lvs; setup +0.425 ns,
       hold +0.012 ns
   * - ``make own-checks`` (frozen top)
     - four-state run, flat timing, insertion (3.781 ns at most on clk_core), TopMetal2, the
       floorplans, the scan simulation, the gate check and model timing pass; idle power fails,
       17.05% (idle 15.764 mW, workload 92.483 mW)
   * - ``signoff run signoff/rast_top-fifo.toml``
     - SIGNOFF PASS, 31 passed; setup +0.158 ns, hold +0.059 ns
   * - ``make own-checks-fifo``
     - all pass but idle power, 17.04% (idle 15.764 mW, workload 92.505 mW); 13,847 of 13,909
       frozen cells kept (99.55%)
   * - ``make top-eco``
     - ``6_final.odb`` sha256 ea7af69e8545, the same bytes as the ``make top-eco`` build of
       commit df8534f (``runs/fifo_level.rst``)
   * - ``make own-checks-eco``
     - all pass but idle power, 17.18%; flat timing func slow setup +0.031 ns, func fast hold
       +0.067 ns; insertion 3.826 ns at most; 0 banned at both levels, 17,829 of 17,829
       (partition) and 14,062 of 14,076 (top) kept; spares 360 of 360

``signoff run signoff/rast_top-eco.toml`` had not ended when this record was written; its
database is the one that signed off at commit df8534f (SIGNOFF PASS, ``runs/fifo_level.rst``).

The frozen top's detailed route printed the same counts as the build of commit 2172dec
(``route_cleanup``: 6, 12, 18, then 24 violations left, all on ``net4851`` and
``u_readout.south_data[14]``). Sign-off's items that fail on it:

.. code-block:: text

   OPEN  routing  rules/Short/Metal1: 6 ... inst:u_partition_3 and net4851 at 2461.480 1428.420 um and 3 more
   OPEN  antenna  nets: net4827 on Metal3 at hold4224/A (ratio 800.68, at most 200.00)
   OPEN  lvs      macro/rast_partition: 43 faults at the macro's edge: a wire touches its inner Metal1 at (2447.56, 1428.50) ...
   FAIL  drc      rule/M1.b: 19 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (2454.01, 1428.55) in rast_top ...
   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: drc; open: routing, antenna, lvs; not applicable: frozen, rebuilt, faults, record

The 19 M1.b markers (``back.lyrdb`` of the kit's deck) all lie at x 2434.7 to 2462.7 um and
y 1428.2 to 1428.7 um, inside partition 3 (placed at x 2422.56 um, y 1374.24 um), about 54 um
above its south edge near the crossing. The top cell's GDS has one Metal1 shape there, a wire
from x 2422.0 to 2500.4 um at y 1428.34 to 1428.50 um, and the partition's cell has 270 Metal1
shapes in the same window (a KLayout read of the frozen top's ``6_final.gds``). In the routed
database that wire is ``net4851``'s, on Metal1 from (2422.08, 1428.42) to (2500.32, 1428.42) um
(a read of its wire in ``6_final.odb``). So the faults are the spacing and notches between that
wire and the partition's own Metal1: the same wire as the routing and LVS items. They stand in
``signoff/pending`` as ``rast_top:drc:rule/M1.b``, with the frozen top's idle power
(``rast_top_idle_power``). The FIFO_LEVEL ECO gives that net a repeater at the crossing and
routes it again, and its top passes DRC (above).

Spare clock gate and crossing fixes: make signoff steps at commit 97c1f3d
------------------------------------------------------------------------

The frozen build again, with the spare flops behind their own clock gate and the top's nets
kept out of the partitions at the crossing (``runs/spares.rst``, ``runs/top_route.rst``). The
steps of ``make signoff`` ran one by one in ``build/`` (partition six threads, top flow eight,
ECOs as configured), and the top's sign-off ran once more after its four pending rows were
removed (the first run had reported ``nothing fails under the pending row rast_top:antenna:
remove the row``). Top ``6_final.odb`` 4a8e88efccc0:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        39 of 39 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 480.09 ps (at most 150), u_decay_sequencer.busy_centre[1]$_DFF_PN1_/CLK; 1 of 2261 pins over
           fail slew/shift/typ_1p20V_25C: 480.09 ps (at most 150), u_decay_sequencer.busy_centre[1]$_DFF_PN1_/CLK; 1 of 2261 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL rast_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

DRC, LVS, routing and antenna, which failed on the build of commit bab0e29, pass: the detailed
route ended on two Metal1 shorts of ``u_readout.south_data[0]`` inside partition 2 and the
partition-shorts stage routed that net again to 0 violations. Setup slack +0.534 ns, hold
+0.006 ns, clk_core port skew 0.341 ns, 12,980 logic cells, workload power 89.16 mW.

The one failure is new. Placement put ``u_decay_sequencer.busy_centre[1]`` alone in the west
arm of the horizontal channel at x 950 um, and the clock hook hung it straight on the west
tap's net, driven by the pad buffer at the crossing 1,419 um away (``4_cts.odb``; ``clock_tree:
... channel loads by arm: west 1``). The hook cuts an arm net into segments with a spine of
buffers only when its loads fall into two bins or more, and a single far load made one bin. The
hook now segments a single bin that is not at the tap (``flow/rast_top/clock_tree.tcl``, after
this build); the frozen top needs its flow again from the clock tree on for the change to reach
it. Clocks stand open in ``signoff/pending`` (``rast_top:clocks``).

Own checks of the same build (``make -k -j 4 own-checks``): the four-state run, flat timing
(func slow setup +0.518 ns, hold +0.166 ns; func fast hold +0.012 ns), insertion (at most
3.738 ns, partition pin to sinks 2.567 ns), TopMetal2, both floorplans, the partition's spares,
utilization (35.48% and 36.61%, listed), idle power (13.33%), the scan simulation of both levels
(0 mismatches in 77,934 bits at the top) and the gate check pass. Model timing fails on one pin
(``rast_top_model_timing`` in ``signoff/pending``).

