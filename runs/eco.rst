Late kit update: ECO of both levels
===================================

The ECO re-closes each level on the updated kit, starting from its frozen routed
database. ``make part-eco`` and ``make top-eco`` (rules in ``flow/eco/rules.mk``) make the
updated kit with ``python3 scripts/kit_update.py build/eco/kit``, run the ECO on the
flow's own environment with ``PLATFORM_DIR`` pointed at ``build/eco/kit/platform``, and
write their results in the flow's layout under ``build/eco/part`` and ``build/eco/top``
(``results/ihp-sg13g2/DESIGN/base/6_final.{odb,gds,v,sdc,spef}``). Each target ends with
``scripts/banned_cells.py --max-banned 0 --min-kept 95`` against its frozen database and
fails when that fails. Sign-off reads the results through ``signoff/rast_partition-eco.toml``
and ``signoff/rast_top-eco.toml``.

The development runs came first, on copies under ``build/eco-dev``, and each says which
database it started from. The ECO of the frozen partition that ``make signoff`` built is
recorded in its own section below.

How the ECO works
-----------------

The frozen database is first extracted, then changed in rounds, and each round's result
is extracted again in a session of its own:

- **Extraction** (``flow/eco/parasitics.tcl``). OpenRCX with the updated rules of the
  platform writes a nominal SPEF. Sign-off takes the rules' capacitance times 1.12 at the
  slow corner and 0.88 at the fast one, so the SPEF is read into each corner with its
  ``*C_UNIT`` line changed to 1.12 or 0.88 PF. The flow's constraints are read after it,
  so the port delays count from the mean clock arrival on these parasitics. The session
  prints the worst setup and hold slack of each corner and the worst slew and load slack.
- **Round** (``flow/eco/eco.tcl``). The round reads the database and the last SPEF,
  removes the fillers and starts an incremental global route. It swaps every banned
  instance in place (table below), then runs ``repair_design``, ``repair_timing -setup``
  and ``repair_timing -hold`` with footprint matching and the banned cells as don't-use.
  Cells that kept their master are set ``LOCKED`` for ``detailed_placement`` and
  ``PLACED`` again after it, so only swapped, resized and new cells move. Every net whose
  pins changed, or that touches a changed or moved cell, loses its wire
  (``odb::dbWire_destroy``). The incremental global route is ended with
  ``-allow_congestion``, the fillers are placed, and ``detailed_route`` runs on the whole
  block. If it stops on DRT-1231 (a pin with no access point), the nets on the pins it
  names lose their wires too and the route runs again, at most three times. Antennas are then checked on the routed wires and repaired with diodes, all other
  cells locked, up to three times, each followed by another detailed route. A round that
  changes nothing puts the fillers back and writes the database unchanged.
- **Finish.** After three rounds the last database is copied to ``5_route.odb`` and
  ``5_route.sdc``, and the flow's own ``do-finish`` and ``do-gds`` write ``6_final.*``,
  including its extraction on the updated rules into ``6_final.spef``.
- **Top.** ``make top-eco`` first writes the partition's views from the ECO partition
  with ``flow/rast_top/partition_views.tcl``, one corner a session, with
  ``VIEW_PLATFORM`` at the updated platform, into ``build/eco/top/views``. The top's flow
  reads them through ``PARTITION_VIEWS``.

Extraction and routing never share a session. OpenRCX reorders the wires of the nets it
extracts, and a detailed route later in the same session stopped on them:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(8.16, 389.02) end=(11.52, 422.1), layer Metal2 on net net902

The wire of ``net902`` in the database runs (8.16, 389.02), (8.16, 422.1), (11.52, 422.1)
before extraction and starts at the far end after it. With the extraction in its own
session that writes no database, the error is gone.

.. list-table:: Banned cells and their replacements
   :header-rows: 1

   * - banned
     - replacement
   * - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``, in place
   * - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``, in place
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - ``sg13g2_dlygate4sd3_1`` where the setup slack at its output stays at or above the
       setup margin, otherwise ``sg13g2_buf_2`` with a second ``sg13g2_buf_2`` inserted on
       its output, and hold repair makes up the rest
   * - ``sg13g2_sdfbbp_1``
     - none: the kit has no other scan flop with both an asynchronous set and reset, so
       the round stops with an error

.. list-table:: Settings
   :header-rows: 1

   * - setting
     - value
     - reason
   * - capacitance scale
     - 1.12 slow, 0.88 fast
     - sign-off's max and min RC of the locked corners
   * - setup and hold margin
     - 0.05 ns, 0.03 ns
     - the repair already sees sign-off's parasitics on every unchanged net, and the margin
       covers the new and rerouted nets until they are extracted
   * - slew and load margin
     - 5%
     - the same
   * - rounds
     - 3
     -
   * - threads
     - partition 4, on cores 8 to 11; top 8, on cores 0 to 7 once the frozen top is built
     - runs repeat exactly at a fixed thread count

Development runs
----------------

.. list-table:: Databases
   :header-rows: 1

   * - name
     - database
     - sha256
     - standard cells
     - banned
   * - partition A
     - ``build/part`` ``6_final.odb`` of the partition's sign-off, as used in the kit update
       record
     - 2a4b91a88cc2
     - 21,822
     - 0
   * - partition A, seeded
     - partition A with every 25th ``sg13g2_buf_2`` made ``sg13g2_buf_1``, every 4th
       ``sg13g2_inv_2`` made ``sg13g2_inv_1`` and every 5th ``sg13g2_dlygate4sd3_1`` made
       ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1``, with the changed nets routed
       again (a scratch script, not in the repository)
     - c135f185867c
     - 21,822
     - 727
   * - partition B
     - ``build/part`` ``6_final.odb`` of the build on the kit's own cell set, with the clock
       gating RTL
     - 25e3cec2cd28
     - 20,660
     - 3,518 (``sg13g2_buf_1`` 2,361, ``sg13g2_inv_1`` 1,157)
   * - top A
     - ``build/top`` ``6_final.odb`` written at 18:24 on the partition views of partition A,
       read in place before that folder was rebuilt
     - not taken
     - 15,496
     - 0

All runs used ``make -f Makefile -f flow/eco/rules.mk`` with ``ECO_WORK`` and the frozen
database set on the command line, for example::

   make -f Makefile -f flow/eco/rules.mk part-eco ECO_WORK=$PWD/build/eco-dev/run3 \
     ECO_PART_FROZEN=build/eco-dev/frozen-part2/6_final.odb

.. list-table:: Partition results (ECO timing, flow constraints, slack in ns)
   :header-rows: 1

   * - run
     - start
     - swapped
     - added
     - moved
     - nets rerouted
     - setup slow before, after
     - hold fast before, after
     - hold slow before, after
     - kept
     - time
   * - run2
     - partition A, seeded
     - 727
     - 4
     - 0
     - 1,425
     - +0.334, +0.335
     - -0.042, +0.090
     - +0.016, +0.304
     - 100.00%
     - 9 min 40 s
   * - run3
     - partition B
     - 3,518
     - 31
     - 1,191
     - 5,103
     - +0.037, +0.485
     - -0.159, +0.037
     - -0.247, +0.203
     - 100.00%
     - 28 min

The round reports (``reports/.../eco.rpt``) of run3:

.. code-block:: text

   timing      frozen   slow  setup   0.037 ns  tns    0.000 ns  hold  -0.247 ns
   timing      frozen   fast  setup   1.695 ns  tns    0.000 ns  hold  -0.159 ns
   banned      round 1 sg13g2_buf_1               2361
   banned      round 1 sg13g2_inv_1               1157
   changes     round 1  3518 swapped or resized, 21 added, 0 removed, 1191 moved, 5103 nets rerouted
   time        round 1 detailed route          1070.8 s
   time        round 1 antennas                 309.6 s
   timing      round1   slow  setup   0.485 ns  tns    0.000 ns  hold   0.203 ns
   timing      round1   fast  setup   1.719 ns  tns    0.000 ns  hold   0.037 ns
   round 2     no change
   round 3     no change

and the check at the end of the target:

.. code-block:: text

   banned instances  0
   unbanned frozen   17142
   kept in place     17142 (100.00%, same master, location and orientation)
   new instances     31
   BANNED CELLS PASS

Run4 and run5 repeated run3 with the scripts as they now stand (the frozen database copied
into the ECO folder first, ``-allow_congestion`` on the antenna repair, the router's
violations noted). Their ``6_final.v`` and ``6_final.def`` are byte for byte those of run3.
Run5 had the four cores almost to itself:

.. list-table:: Step times of run5 (partition B, four threads)
   :header-rows: 1

   * - step
     - time
   * - extraction and timing of the frozen database
     - 21 s
   * - round 1: swaps, repair, legalization, global route
     - 13 s
   * - round 1: detailed route (0 violations left)
     - 637 s
   * - round 1: antenna check, 10 diodes, second detailed route
     - 240 s
   * - extraction and timing after each round
     - 18 to 21 s
   * - rounds 2 and 3 (no change), each
     - about 30 s
   * - flow's final report with its extraction, and GDS
     - 129 s
   * - whole target
     - 19 min 44 s

In run3 repair added one buffer for a fanout miss and 20 hold buffers, and the antenna
check after the first detailed route found 6 nets, which took 10 diodes. The 1,191 moved
cells are swapped ones that grew by a site into a neighbour. The worst hold miss before
the ECO, -0.247 ns at the slow corner, is the scan path from ``u_readout.rd_data[18]``
into ``u_sweep_engine.start_pending`` (``SCD``). Partition B is not closed on the kit as
released either: ``signoff run signoff/rast_partition.toml --only slack`` on it fails
setup by 0.055 ns (``u_readout.pin_address[7]`` into a coalescing buffer) and hold by
0.265 ns (``span_high[3]`` into its pin register).

Sign-off on the ECO results, with copies of ``signoff/rast_partition-eco.toml`` that point
at the run's folder (``build/eco-dev/signoff``):

- run2: ``--only frozen,timing`` passed every check. Setup +0.335 ns, hold +0.090 ns,
  which are the ECO's own figures to the picosecond. Frozen figures: 4 cells added, 727
  resized, 0 moved, 1,006 nets rerouted.
- run3: ``--only frozen,structure,timing,placement,macros,grid,routing,antenna`` passed
  all but ``clocks``:

  .. code-block:: text

     FAIL  clocks       9 of 10 items passed, 222 s
             fail port_skew/func/slow_1p08V_125C/clk_core: 0.59095 ns (at most 0.5), u_span_buffer.pin_valid$_DFF_PN0_/CLK at 3.059, mean 2.468; 40 of 77 port registers over

  Partition B fails the same item on its own, 0.623 ns with the kit as released
  (``signoff/rast_partition.toml --only clocks``) and 0.603 ns with the update, so the miss
  comes from its clock tree. The ECO does not change the tree beyond the swaps. On partition
  B with the update, sign-off's slack check fails hold in both modes (-0.247 ns at the slow
  corner, output hold -0.053 ns at the fast one). On the ECO result it passes, 36 of 36.
- run3, ``--only drc,lvs`` (16 minutes): ``PASS  lvs  10 of 10 items passed`` and
  ``PASS  drc  3 of 3 items passed``, with the kit's main rules alone as for the frozen
  partition.

The delay cell pair was tried once on the seeded partition, in a run of its own with a
setup margin of 1.2 ns so that some delay cells fail it (``build/eco-dev/pairtest``). 13
delay cells became buffer pairs, and hold at the fast corner ended at +0.038 ns after
routing.

Top
~~~

On top A with the ECO partition views of run2 (run2 top), the frozen figures on the
updated kit were:

.. code-block:: text

   timing      frozen   slow  setup  -0.414 ns  tns   -5.547 ns  hold   0.247 ns
   timing      frozen   fast  setup   3.883 ns  tns    0.000 ns  hold   0.040 ns
   electrical  frozen   slew slack  -0.273 ns  load slack -0.1768 pF

Repair inserted 28 buffers for 14 slew, 25 load and 3 fanout misses, sized up one cell and
cloned one, which brought setup to +0.096 ns, and added 2 hold buffers. Detailed routing
then ran all 64 iterations in 107 minutes and ended with 49 shorts, all on Metal4 against
the partitions near the array centre, on seven of the new nets (``net6033`` to
``net6051``). The antenna repair after it placed 13 diodes, and the second detailed route
stopped at once:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The diode nets had been routed again without ``-allow_congestion``, which the ECO now passes
to ``repair_antennas``. That fix has not run on the top yet. Top A has since been deleted by
its rebuild, so this run cannot be repeated.

ECO of the frozen partition
--------------------------

``make signoff`` on a clean clone at commit 401b091 (build folder empty at the start) built
the partition (``6_final.odb`` sha256 e8b03e955bdb, the same database as the partition's
sign-off of commit 1b655e8, byte for byte), signed it off, and ran ``make part-eco`` from
it on cores 8 to 11 while the top was built. The round report
(``build/eco/part/reports/ihp-sg13g2/rast_partition/base/eco.rpt``):

.. code-block:: text

   timing      frozen   slow  setup  -0.085 ns  tns   -0.228 ns  hold   0.418 ns
   timing      frozen   fast  setup   1.578 ns  tns    0.000 ns  hold   0.123 ns
   electrical  frozen   slew slack   0.026 ns  load slack  0.0253 pF
   banned      round 1 sg13g2_buf_1               2362
   banned      round 1 sg13g2_inv_1               1109
   banned      round 1 sg13g2_dlygate4sd1_1          0
   banned      round 1 sg13g2_dlygate4sd2_1          0
   banned      round 1 sg13g2_sdfbbp_1               0
   changes     round 1  3471 swapped or resized, 3 added, 0 removed, 1153 moved, 5018 nets rerouted
   route       round 1 0 violations left
   time        round 1 detailed route           568.3 s
   time        round 1 antennas                 231.5 s
   timing      round1   slow  setup   0.150 ns  tns    0.000 ns  hold   0.372 ns
   timing      round1   fast  setup   1.587 ns  tns    0.000 ns  hold   0.102 ns
   electrical  round1   slew slack   0.092 ns  load slack  0.0253 pF
   round 2     no change
   round 3     no change

and the check at the end of the target:

.. code-block:: text

   banned instances  0
   unbanned frozen   17382
   kept in place     17382 (100.00%, same master, location and orientation)
   BANNED CELLS PASS

The frozen partition misses setup on the updated kit by 0.085 ns at the slow corner with
the ECO's parasitics; the swaps and repair bring it to +0.150 ns. The 3,471 banned
instances (2,362 ``sg13g2_buf_1`` and 1,109 ``sg13g2_inv_1``; the frozen partition has no
weak delay cell and no ``sg13g2_sdfbbp_1``) were all swapped in place; 1,153 of them grew
into a neighbour's site and moved. ``signoff run signoff/rast_partition-eco.toml`` on the
result (same run, cores 12 to 14) ends:

.. code-block:: text

   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

ECO of the frozen top
--------------------

``make top-eco`` started at 08:26 on the same clone, from the top of record (1,088 routing
violations, ``runs/top_route.rst``) and the ECO partition's views, at eight threads on
cores 0 to 7. Its round report (``build/eco/top/reports/ihp-sg13g2/rast_top/base/eco.rpt``)
so far:

.. code-block:: text

   timing      frozen   slow  setup  -0.200 ns  tns   -0.200 ns  hold   0.043 ns
   timing      frozen   fast  setup   3.543 ns  tns    0.000 ns  hold   0.040 ns
   electrical  frozen   slew slack  -0.309 ns  load slack -0.1888 pF
   banned      round 1 sg13g2_buf_1               1688
   banned      round 1 sg13g2_inv_1               1774
   banned      round 1 sg13g2_dlygate4sd1_1          0
   banned      round 1 sg13g2_dlygate4sd2_1          0
   banned      round 1 sg13g2_sdfbbp_1               0
   changes     round 1  3466 swapped or resized, 27 added, 0 removed, 1375 moved, 5493 nets rerouted

The frozen top has 3,462 banned instances and misses setup on the updated kit by 0.200 ns
at the slow corner, with slew and load misses. Round 1's detailed route started at 15,764
violations (the 5,493 rerouted nets and the frozen layout's own 1,088) and stood at 1,964
after its eighth iteration, 45 minutes in, when this record was written. Its result, the
ECO's sign-off and the ECO checks were not reached.

Top ECO on the top of commit 186a71c
------------------------------------

``make top-eco`` on the ``make signoff`` clone (started 15:58, cores 0 to 7), from the top that
``make top-final`` built at commit 186a71c and the partition ECO's views. Its report
(``eco.rpt``) after the first round:

.. code-block:: text

   timing      frozen   slow  setup  -1.530 ns  tns   -9.394 ns  hold  -0.063 ns
   timing      frozen   fast  setup   3.658 ns  tns    0.000 ns  hold   0.018 ns
   electrical  frozen   slew slack  -0.586 ns  load slack -0.1485 pF
   banned      round 1 sg13g2_buf_1               1717
   banned      round 1 sg13g2_inv_1               1766
   banned      round 1 sg13g2_dlygate4sd1_1          0
   banned      round 1 sg13g2_dlygate4sd2_1          0
   banned      round 1 sg13g2_sdfbbp_1               0
   changes     round 1  3484 swapped or resized, 51 added, 0 removed, 1354 moved, 5532 nets rerouted

The frozen top carries 3,483 banned instances. Its setup miss on the updated kit (-1.530 ns) is
the frozen design's own miss (-0.748 ns at sign-off, ``signoff/pending``) grown by the 10% of
Metal1 to Metal5 capacitance on the same long wires. The round's detailed route ran its 64
iterations and stood at 259 violations from the 62nd on (1,900 or so at iteration 15 on the
top of commit 52191c3): the router does not clear the changed nets around the crossing in this
round. The run was stopped there; the ECO's sign-off and the project's checks on the ECO build
were not run.

The round's incremental global route rerouted only 727 of the 5,532 nets whose wires it had
destroyed (the others kept their frozen guides), and put 995 units of overflow on them, on
gcells that the untouched nets already filled. The top's ECO now routes every signal net again
in each round (``ECO_FULL_ROUTE``, commit cf0440c): a global route of all nets under the frozen
flow's arguments, then the detailed route.

Top ECO with the full route (top of commit cf0440c)
---------------------------------------------------

``make top-eco`` on the ``make signoff`` clone of commit cf0440c (``/var/cache/rast-rel4``).
The first attempt crashed in the repair (``GlobalRouter::getPinGridPositions``, signal 11):
without ``global_route -start_incremental`` in the session, the resizer's buffer removal read a
routing grid that did not exist. The incremental route is now started in both modes
(commit dfe3e82). The second attempt, its report and log:

.. code-block:: text

   timing      frozen   slow  setup  -1.091 ns  tns -450.608 ns  hold   0.023 ns
   timing      frozen   fast  setup   3.451 ns  tns    0.000 ns  hold   0.084 ns
   electrical  frozen   slew slack  -0.048 ns  load slack  0.0115 pF
   banned      round 1 sg13g2_buf_1               1705
   banned      round 1 sg13g2_inv_1               1768
   repair: setup WNS -0.665 ns at the start (477 endpoints), -0.002 ns at the end (16 endpoints,
           RSZ-0062), 6 cells resized; hold: 1 buffer
   changes     round 1  3479 swapped or resized, 1 added, 0 removed, 1393 moved, 5459 nets rerouted
   routing     round 1 every signal net routed again (11852 wires removed)
   time        round 1 global route              98.0 s
   detailed route: 10,392 violations after the first iteration, 3 after the 64th

It was stopped there, to free the cores for the ``make signoff`` run of commit fab182f; its
antenna round, rounds 2 and 3 and the ECO's sign-off were not reached. The 3 violations left
are what ``route_violations.tcl`` now routes again after each detailed route of the ECO
(commit c92c93b). The frozen top of that clone is the one that sign-off found with three
unclocked registers (``runs/top_route.rst``), so its ECO figures stand for the method only.

Seen to fail
------------

- ``scripts/banned_cells.py build/eco-dev/seeded-part/6_final.odb --max-banned 0``:
  ``727 banned instances over 0``, ``BANNED CELLS FAIL``, exit 1.
- A seeded partition with one ``sg13g2_sdfbbp_1`` added: the target stopped in round 1
  with ``no allowed scan flop replaces 1 sg13g2_sdfbbp_1 instances``, make exit 2.
- A round on the kit's own platform: ``sg13g2_buf_1 is not barred in
  /opt/orfs/flow/platforms/ihp-sg13g2/config.mk``.
- The ``*C_UNIT`` edit on a SPEF whose unit is ``1 FF``: the ``grep`` after ``sed`` found
  no scaled line and the session stopped.

Not checked
-----------

- The ECO times the flow's constraints (``func`` with the test controls free) at the slow
  and fast corners. The typical corner and the ``shift`` mode proper are left to sign-off.
- The DRT-1231 handler (destroy the named nets' wires and route again) has not been
  triggered in any run here.
- The database carries its own technology. Its layer capacitance is the updated
  ``setRC.tcl``'s; the updated technology LEF is read by sign-off through ``[platform]``.
- Run2, run3 and the top run shared the four cores with another job for most of their
  time (run3's detailed route took 1,071 s against run5's 637 s).
- The records above and below up to commit d0587ef are of ECOs that did not reach a
  sign-off of the top; the section "Release 1.0: both ECOs in the make signoff run at
  71f71cd" is the one of record.

Top ECO in the make signoff run of commit fab182f
--------------------------------------------------

``make top-eco`` in the ``make signoff`` run of commit fab182f (``/var/cache/rast-rel5``), from
that run's frozen top and its partition ECO's views. Its report after the first round's detailed
route:

.. code-block:: text

   timing      frozen   slow  setup  -0.766 ns  tns -112.470 ns  hold  -0.033 ns
   timing      frozen   fast  setup   3.773 ns  tns    0.000 ns  hold   0.041 ns
   electrical  frozen   slew slack  -0.010 ns  load slack -0.0118 pF
   banned      round 1 sg13g2_buf_1               1717
   banned      round 1 sg13g2_inv_1               1771
   banned      round 1 sg13g2_dlygate4sd1_1          0
   banned      round 1 sg13g2_dlygate4sd2_1          0
   banned      round 1 sg13g2_sdfbbp_1               0
   changes     round 1  3489 swapped or resized, 11 added, 0 removed, 1377 moved, 5487 nets rerouted
   routing     round 1 every signal net routed again (11712 wires removed)
   time        round 1 global route             119.9 s
   route       round 1 0 violations left
   time        round 1 detailed route           767.3 s

The rest of the report, and the banned-instance check that ``make top-eco`` runs on its result:

.. code-block:: text

   route       round 1 0 violations left
   antennas    round 1 violations left after 1 repairs (eco_antennas.log)
   time        round 1 antennas                 331.8 s
   timing      round1   slow  setup   0.193 ns  tns    0.000 ns  hold   0.147 ns
   timing      round1   fast  setup   3.834 ns  tns    0.000 ns  hold   0.033 ns
   electrical  round1   slew slack  -0.259 ns  load slack  0.0018 pF
   round 2     no change
   round 3     no change

   standard cells    17672
   banned instances  0
   unbanned frozen   14129
   kept in place     14128 (99.99%, same master, location and orientation)
   new instances     55
   BANNED CELLS PASS

The frozen top carries 3,488 banned instances. On the updated kit it starts at -0.766 ns of
setup at the slow corner (the frozen top meets timing at sign-off on the released kit). After
the first round, on its own extraction: setup +0.193 ns, hold +0.147 ns (slow) and +0.033 ns
(fast), 0 routing violations, 0 banned instances, 99.99% of the others kept. Left: a slew slack
of -0.259 ns, which rounds 2 and 3 did not repair ("no change"), and the antenna violations that
the one antenna repair left (``eco_antennas.log``, among them net4696). The ECO's sign-off
(``rast_top-eco``) had started and the project's checks on the ECO build had not run when this
record was written.

Its sign-off, ``signoff run signoff/rast_top-eco.toml -j 3 --out /var/cache/rel5-so-topeco``
in the same clone after the session that built it had ended, printed 28 checks before it was
stopped to free its cores for the next make signoff run (mutants had not printed):

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_stream.u_fifo.u_memory.u_macro/B_DIN[22] 0.8542 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_stream.u_fifo.u_memory.u_macro/B_DIN[22] 0.5159 ns (at most 0.476)
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net4696 on Metal3 at wire4696/A (ratio 212.34, at most 200.00)
   FAIL  clocks       19 of 22 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.71172 ns (at most 0.5), u_readout.disp_data[5]$_DFF_PN0_/CLK at 3.665, mean 2.953
           fail slew/func/typ_1p20V_25C: 217.77 ps (at most 150), u_perf_counters.counted$_DFF_PN0_/CLK; 6 of 2261 pins over
   PASS  lock design size structure crossings equiv frozen routing parasitics slack corners lvs
         placement power constrained exceptions sdc coverage bench grid ir macros rtl gatesim drc

The slew slack of -0.259 ns that the ECO could not repair is this pin: the FIFO's write data
``B_DIN[22]``, driven by an ``sg13g2_buf_2`` 262 um away in the frozen layout, whose wire the
update's 10% made too slow for the macro pin's limit. The frozen flow now puts a buffer at every
FIFO pin whose net reaches further than 60 um (``flow/rast_top/macro_outputs.tcl``, described in
``runs/top_route.rst``), and the ECO's antenna repair aims 10% under the limit and gets two
rounds at the top (``ECO_ANTENNA_MARGIN``, ``ECO_ANTENNA_ROUNDS``).

ECO in the make signoff run of commit d0587ef
---------------------------------------------

``make part-eco`` in the ``make signoff`` run of commit d0587ef (``/var/cache/rast-rel8``):

.. code-block:: text

   timing      frozen   slow  setup  -0.085 ns  tns   -0.228 ns  hold   0.418 ns
   timing      frozen   fast  setup   1.578 ns  tns    0.000 ns  hold   0.123 ns
   banned      round 1 sg13g2_buf_1               2362
   banned      round 1 sg13g2_inv_1               1109
   changes     round 1  3471 swapped or resized, 3 added, 0 removed, 1153 moved, 5018 nets rerouted
   route       round 1 0 violations left
   timing      round1   slow  setup   0.150 ns  tns    0.000 ns  hold   0.372 ns
   timing      round1   fast  setup   1.587 ns  tns    0.000 ns  hold   0.102 ns
   round 2     no change
   round 3     no change
   kept in place     17382 (100.00%, same master, location and orientation)
   BANNED CELLS PASS
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make top-eco`` in the same run, from the frozen top that signed off
(``runs/signoff_top.rst``):

.. code-block:: text

   timing      frozen   slow  setup  -0.925 ns  tns -118.992 ns  hold   0.208 ns
   timing      frozen   fast  setup   3.756 ns  tns    0.000 ns  hold   0.043 ns
   electrical  frozen   slew slack   0.046 ns  load slack  0.0471 pF
   banned      round 1 sg13g2_buf_1               1665
   banned      round 1 sg13g2_inv_1               1771
   changes     round 1  3437 swapped or resized, 0 added, 0 removed, 1362 moved, 5363 nets rerouted
   routing     round 1 every signal net routed again (11981 wires removed)
   route       round 1 0 violations left          (after the first route and both antenna routes)
   timing      round1   slow  setup  -0.135 ns  tns   -1.817 ns  hold   0.115 ns
   timing      round1   fast  setup   3.782 ns  tns    0.000 ns  hold  -0.137 ns
   changes     round 2  2 swapped or resized, 19 added, 0 removed, 1 moved, 41 nets rerouted
   routing     round 2 every signal net routed again (17322 wires removed)
   route       round 2 3 violations, their 4 nets routed again
   ...
   route       round 2 11 violations left

Round 1's full route of every net came out with setup -0.135 ns at the slow corner and hold
-0.137 ns at the fast one, on its own extraction, and round 2 repaired them with 19 buffers and
2 resized cells, 41 nets in all. Its full route then threw away round 1's clean route, and its
detailed route ended with shorts on Metal5 at x 188 to 257 um, y 1,040 to 1,078 um, beside the
strip's clock taps (``clknet_0_u_config_vid_destination_gated_clock_out4176``, ``net5121``,
``weak_driver_net5221``, ``clk_core_gate_feed4128``), 11 after the cleanup rounds. The run was
stopped there, in round 2's second antenna route, at 08:17.

Change (the commit after d64f2c9): a round that changes at most ``ECO_FULL_ROUTE_NETS`` (1,000)
nets routes only those, incrementally, as the partition's ECO does; round 1, with its 5,363 nets,
still routes every net again. The partition's ECO does not set ``ECO_FULL_ROUTE``, so the change
does not reach it.

The top's ECO made again at commit 71f71cd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, fast-forwarded to 71f71cd, ``make top-eco`` ran again from 08:16 to 08:48,
from the same frozen top and the same partition ECO views. Make was told to take the partition's
ECO database as it stood (``-o`` on its ``6_final.gds``), since the change does not reach the
partition; ``make part-eco ECO_WORK=/var/cache/rel8-part-eco-check`` at 71f71cd, run beside it,
wrote a partition ECO database with the same sha256 (73347ad1b07f). The report:

.. code-block:: text

   timing      frozen   slow  setup  -0.925 ns  tns -118.992 ns  hold   0.208 ns
   timing      frozen   fast  setup   3.756 ns  tns    0.000 ns  hold   0.043 ns
   electrical  frozen   slew slack   0.046 ns  load slack  0.0471 pF
   banned      round 1 sg13g2_buf_1               1665
   banned      round 1 sg13g2_inv_1               1771
   changes     round 1  3437 swapped or resized, 0 added, 0 removed, 1362 moved, 5363 nets rerouted
   routing     round 1 every signal net routed again (11981 wires removed)
   route       round 1 0 violations left
   timing      round1   slow  setup  -0.135 ns  tns   -1.817 ns  hold   0.115 ns
   timing      round1   fast  setup   3.782 ns  tns    0.000 ns  hold  -0.137 ns
   changes     round 2  2 swapped or resized, 19 added, 0 removed, 1 moved, 41 nets rerouted
   routing     round 2 41 nets, at most 1000: routed incrementally
   route       round 2 0 violations left
   timing      round2   slow  setup   0.125 ns  tns    0.000 ns  hold   0.186 ns
   timing      round2   fast  setup   3.781 ns  tns    0.000 ns  hold   0.026 ns
   changes     round 3  0 swapped or resized, 1 added, 0 removed, 0 moved, 2 nets rerouted
   routing     round 3 2 nets, at most 1000: routed incrementally
   route       round 3 0 violations left
   timing      round3   slow  setup   0.125 ns  tns    0.000 ns  hold   0.185 ns
   timing      round3   fast  setup   3.781 ns  tns    0.000 ns  hold   0.028 ns
   electrical  round3   slew slack   0.290 ns  load slack  0.0470 pF

   standard cells    17761
   banned instances  0
   unbanned frozen   14252
   kept in place     14250 (99.99%, same master, location and orientation)
   new instances     73
   BANNED CELLS PASS

Round 1 is the same as in the first attempt, to the figure. The three rounds' steps took 29.6
minutes on eight threads. Timing above is the ECO's own, on its extraction at sign-off's
corner factors; the sign-off of this build is recorded below.

Its sign-off, ``signoff run signoff/rast_top-eco.toml -j 5 --record`` in the same clone, printed
PASS for ``frozen``, ``equiv``, ``antenna``, ``routing``, ``electrical``, ``slack``, ``clocks``,
``lvs``, ``macros`` and ``ir`` by 09:05; ``drc``, ``gatesim`` and ``mutants`` were still to run
when the machine stopped, and its folder was lost with the machine. ``make -k own-checks-eco``
beside it had printed PASS for flat timing (func slow setup +0.241 ns, hold +0.189 ns; func fast
setup +3.807 ns, hold +0.049 ns), insertion (3.736 ns at most) and TopMetal2; idle power, the scan
simulation and the banned-cell count on the ECO build had not finished. This build therefore has
no sign-off.

Release 1.0: both ECOs in the make signoff run at 71f71cd
---------------------------------------------------------

``make signoff`` on a clean clone of commit 71f71cd (``/var/cache/rast-rel9``, build folder
empty at 09:27, on a new machine) built both frozen levels and then ran ``make part-eco`` and
``make top-eco`` from them, with no hand step. The frozen databases are those of the d0587ef
run (top e0cd786fb484, partition e8b03e955bdb), and both ECO rounds printed the same lines as
the partition's ECO of record (section "ECO of the frozen partition") and the top's ECO made
again at 71f71cd (section above), line for line: the partition's ECO database is again sha256
73347ad1b07f.

Partition (``build/eco/part/reports/ihp-sg13g2/rast_partition/base/eco.rpt``): 3,471 banned
instances before (2,362 ``sg13g2_buf_1``, 1,109 ``sg13g2_inv_1``), 0 after; 3,471 swapped or
resized, 3 added, 1,153 moved, 5,018 nets routed again; slow setup -0.085 ns before, +0.150 ns
after; fast hold +0.123 ns before, +0.102 ns after; 17,382 of 17,382 unbanned instances kept.

Top (``build/eco/top/reports/ihp-sg13g2/rast_top/base/eco.rpt``):

.. code-block:: text

   timing      frozen   slow  setup  -0.925 ns  tns -118.992 ns  hold   0.208 ns
   timing      frozen   fast  setup   3.756 ns  tns    0.000 ns  hold   0.043 ns
   banned      round 1 sg13g2_buf_1               1665
   banned      round 1 sg13g2_inv_1               1771
   changes     round 1  3437 swapped or resized, 0 added, 0 removed, 1362 moved, 5363 nets rerouted
   routing     round 1 every signal net routed again (11981 wires removed)
   route       round 1 0 violations left
   timing      round1   slow  setup  -0.135 ns  tns   -1.817 ns  hold   0.115 ns
   timing      round1   fast  setup   3.782 ns  tns    0.000 ns  hold  -0.137 ns
   changes     round 2  2 swapped or resized, 19 added, 0 removed, 1 moved, 41 nets rerouted
   routing     round 2 41 nets, at most 1000: routed incrementally
   route       round 2 0 violations left
   timing      round2   slow  setup   0.125 ns  tns    0.000 ns  hold   0.186 ns
   timing      round2   fast  setup   3.781 ns  tns    0.000 ns  hold   0.026 ns
   changes     round 3  0 swapped or resized, 1 added, 0 removed, 0 moved, 2 nets rerouted
   routing     round 3 2 nets, at most 1000: routed incrementally
   route       round 3 0 violations left
   timing      round3   slow  setup   0.125 ns  tns    0.000 ns  hold   0.185 ns
   timing      round3   fast  setup   3.781 ns  tns    0.000 ns  hold   0.028 ns

   banned instances  0
   unbanned frozen   14252
   kept in place     14250 (99.99%, same master, location and orientation)
   BANNED CELLS PASS

Sign-off of both ECO builds in the same run:

.. code-block:: text

   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rast_top-eco: 31 passed; not applicable: rebuilt, faults, record

The top's ECO build at sign-off: setup +0.767 ns and hold +0.028 ns over every corner and mode,
clock port skew 0.334 ns, clock slew 106.6 ps, no pin over a slew, load or fanout limit,
ports, logic, pins, pin order and outline unchanged against the frozen database, no antenna
net, DRC and LVS clean, IR 0.179% on VDD and 0.167% on VSS (``runs/signoff_top.rst``). The
ECO's own slow setup (+0.125 ns) and flat timing (+0.241 ns) lie below sign-off's figure. The
ECO times the flow's constraints with the test controls free, flat timing reads both levels'
netlists and SPEF, and sign-off times the top with the partition's Liberty views (its note says
so). Section "Setup figures of the ECO build" below traces the difference path by path.

The project's checks on the ECO build (``make own-checks-eco``, in the run): flat timing PASS
(func slow setup +0.241 ns, hold +0.189 ns; func fast +3.807 ns, +0.049 ns), insertion PASS
(3.736 ns at most), TopMetal2 PASS, idle power PASS at 12.55% of full load, scan simulation 0
mismatches at both levels, banned cells PASS at both levels (0 banned; 100.00% and 99.99%
kept). The idle ratio and the banned-instance count of the ECO build are these.

Setup figures of the ECO build
------------------------------

The release-1.0 run (``make signoff`` at 71f71cd) reads three worst setup slacks for the ECO
build's top, all in ``func`` at the slow corner. We traced each of them in timing sessions of
our own on that build, on one thread, reading the same files as the run. Once the constraints
and the resistance scaling are the same, the three agree to the picosecond. They differ because
each one times a different set of paths.

.. list-table:: The three figures (func, slow_1p08V_125C)
   :header-rows: 1

   * - figure
     - run
     - netlist and partition
     - constraints
     - parasitics
     - worst path (clock clk_core)
   * - +0.767 ns
     - sign-off ``rast_top-eco``
     - the top's ``6_final.odb`` with the ECO partition's Liberty views (``build/eco/top/views``)
     - ``rast_top_func.sdc``, ``scan_en`` and ``test_mode`` held at 0
     - its own extraction on the updated rules, C times 1.12, R nominal
     - ``u_stream.u_fifo.u_read.u_write_alive_sync.data_out`` to the FIFO macro's ``A_MEN``
   * - +0.241 ns
     - ``scripts/flat_timing.tcl`` in ``make own-checks-eco``
     - netlists of both ECO levels, written from their ``6_final.odb``
     - ``rast_top_func.sdc`` as in sign-off, port budgets from the mean arrival at the top's
       own registers
     - ``6_final.spef`` of both levels (updated rules), R and C times 1.12
     - ``u_readout.pin_request`` to ``g_macro[3].u_coalesce_buffer.g_entry[3].counts[5]``
       inside ``u_partition_2`` (partitions 0 and 3 alike)
   * - +0.125 ns
     - the ECO's round 3 (``flow/eco/parasitics.tcl``, ``eco.rpt``)
     - the top's ``5_eco_3.odb`` with the same views
     - ``rast_top_func.sdc`` with ``RAST_TEST_CONTROLS_FREE``, so the test controls are timed
       from the edge of each clock
     - round 3's extraction, C times 1.12 by ``*C_UNIT``, R nominal
     - ``test_mode`` (input delay on clk_vid) to ``RESET_B`` of ``u_counters_core.source_hold[41]``,
       a recovery check bounded by the clk_vid to clk_core ``set_max_delay 9.708``

The three runs read the same cell library and the same extracted nets:

- The kit update leaves the platform's Liberty folder linked to the kit's own. It edits only the
  technology LEF, ``setRC.tcl``, the extraction rules and the don't-use list. Flat timing reads
  the cells from ``build/top/platform``, the released kit's copy, which is the same file.
- The net sections of the ECO's ``eco_slow.spef``, sign-off's ``slow_1p08V_125C.spef`` and the
  top's ``6_final.spef`` are equal byte for byte (17,364 nets). Only ``*C_UNIT`` differs (1.12,
  1.12 and 1), so every figure includes the late update's capacitance.

Path by path
~~~~~~~~~~~~

.. list-table:: Setup slack of the traced paths (ns, func, slow)
   :header-rows: 1

   * - path
     - sign-off
     - ECO session
     - flat, R times 1.12
     - flat, R nominal
   * - ``test_mode`` to ``u_counters_core.source_hold[41]`` ``RESET_B``
     - not timed
     - +0.125
     - not timed
     - not timed
   * - ``u_write_alive_sync.data_out`` to the FIFO macro's ``A_MEN``
     - +0.767
     - +0.767
     - +0.764
     - +0.767
   * - FIFO macro ``A_DOUT[23]`` to ``u_stream.u_fifo.u_read.pin_word[23]``
     - +0.777
     - +0.777
     - +0.742
     - +0.777
   * - ``disp_req`` to ``u_readout.address_east[6]``
     - +0.810
     - +0.810
     - +0.773
     - +0.810
   * - ``u_readout.pin_request`` to ``g_macro[3].u_coalesce_buffer.g_entry[3].counts[5]``
       in a partition
     - not timed
     - not timed
     - +0.241
     - +0.228
   * - worst of the top's own paths
     - +0.767
     - +0.767
     - +0.742
     - +0.767

The differences have three causes:

- **Test controls.** The ECO keeps ``scan_en`` and ``test_mode`` free, as the flow does, and
  times them from each clock's edge. The path from ``test_mode`` into the core domain's reset
  pins then starts on clk_vid and falls under the clk_vid to clk_core crossing bound. It exists
  in neither mode that sign-off checks (``test_mode`` is 0 in ``func`` and 1 in ``shift``). With
  a false path from both test controls, the ECO session reads +0.767 ns, sign-off's figure. Its
  own +0.125 ns is reproduced only with both corners loaded, as the ECO loads them. With the slow
  corner alone the clk_vid reference arrival moves by 2 ps and the path reads +0.127 ns.
- **Partition interior.** Sign-off times the top against the partition's Liberty views, so the
  paths inside a partition are not part of its figure. Flat timing's worst path lies inside a
  partition. The partition's own sign-off (``rast_partition-eco``) times it at +0.207 ns and
  reports +0.149 ns as its worst (``rd_data[16]`` against the 6.9 ns port budget). Flat timing
  gains 21 ps on this path because the top's clock tree up to the partition pin is common to
  launch and capture (0.102 ns of reconvergence credit). Alone, the partition splits its clock
  right at the port and gets no such credit.
- **Resistance scaling.** ``flat_timing.tcl`` scales every ``*RES`` value by 1.12 as well as the
  capacitance, while sign-off and the ECO scale the capacitance alone. We ran the script's own
  session again on a copy that leaves ``*RES`` unscaled. The top's paths then match sign-off to
  the picosecond, and the mean clk_core arrival at the top's registers (2.958 ns instead of
  2.993 ns) and its reference register (``u_stream.span_low[3]``) match too. The scaled
  resistance costs the top's paths 3 to 37 ps. On the partition path it adds 13 ps, because it
  delays the capture clock by 31 ps but the launch clock by only 14 ps and the data by 3 ps.

The partition's views do not decide any of the three figures. Timed through every functional
partition pin, the views give more slack than flat timing with nominal resistance by up to
0.31 ns (``rd_addr`` inputs), 0.23 ns (``sweep_busy``) and 0.13 to 0.15 ns (``rd_data``). On
``rst_core_n`` they give 3.5 ns less, because the view holds a setup check at the pin. The slow view is
written from the partition's nominal ``6_final.spef`` without the 1.12 factor. The worst path
through a partition pin is ``u_partition_3/rd_valid`` into the readout clock gate, at +2.489 ns
flat against +2.621 ns in sign-off, so the optimism hides no miss here.

Which figure holds
~~~~~~~~~~~~~~~~~~

- For the top as signed off, +0.767 ns is right. The ECO with the test controls held and flat
  timing with nominal resistance give the same path and the same slack.
- For the assembled ECO build, the worst functional path is inside the partitions. Timed flat
  with sign-off's corner factors it has +0.228 ns. The partition's sign-off gives +0.207 ns on
  it, which is pessimistic by the missing clock credit.
- The ECO's +0.125 ns is a conservative figure on a path that carries no functional timing. It
  is not a miss.
- The flat check's +0.241 ns is 13 ps optimistic against sign-off's own corner factors on its
  worst path. The gap is smaller than the slack, so no figure hides a miss. The R scaling in
  ``scripts/flat_timing.tcl`` still differs from the sign-off corner that its comment names, and
  is not changed here.

The frozen pair has the same cause as far as the logs show. Flat timing's worst path at
71f71cd (+0.298 ns, ``build/flat/timing/func_slow.log``) is
``u_readout.pin_address[6]`` to the same ``counts[5]`` register in ``u_partition_1``, which the
frozen partition's sign-off times at +0.273 ns. The frozen top's sign-off worst path
(+0.375 ns) runs from ``u_perf_counters.u_stall_cycles.low_half[15]`` to
``u_counters_core.source_hold[92]``. We did not run sessions on the frozen build.

How it was traced
~~~~~~~~~~~~~~~~~

Files read from the run's build folder:

- ``signoff/rast_top-eco``: ``report.json``, ``layout/final.odb``,
  ``parasitics/slow_1p08V_125C.{tcl,spef}`` and ``timing/func/slow_1p08V_125C`` (``sta.tcl``,
  ``sta.tsv``, ``setup.rpt``)
- ``signoff/rast_partition-eco`` and ``signoff/rast_partition``: ``report.json`` and
  ``timing/func/slow_1p08V_125C/sta.tsv``
- ``eco/top``: ``reports/.../eco.rpt`` and ``eco_round3_setup.rpt``,
  ``results/.../5_eco_3.odb`` and ``6_final.spef``, ``objects/.../eco_slow.spef`` and
  ``eco_fast.spef``, ``views/rast_partition_{slow,fast}.lib``
- ``eco/checks/flat/timing``: ``func_slow.log`` and the prepared netlists and SPEF
- ``eco/kit_update.log`` and the links under ``eco/kit/platform`` and ``top/platform``

Sessions, each pinned to one core with one thread, with the constraints and scripts of 71f71cd:

- ``openroad``: the stock slow cell Liberty, the SRAM's slow view and
  ``rast_partition_slow.lib``, then ``read_db``, ``read_spef`` and ``read_sdc
  constraints/rast_top_func.sdc`` with ``clock_tree_built`` set. This ran on sign-off's
  database and SPEF with its settings (propagated clocks, on-chip variation, recovery and gating
  checks, the SPEF read again after the SDC), and on ``5_eco_3.odb`` with ``eco_slow.spef`` and
  ``RAST_TEST_CONTROLS_FREE``. The ECO's figure was also run with ``define_corners slow fast``
  and both SPEFs.
- ``sta`` with ``RAST_FLAT_SESSION="func slow"`` sourcing ``scripts/flat_timing.tcl`` on the
  prepared files (``RESULT func slow 0.241 0.189 5.827 0.441 4.229 2.629 0 0 0 clean``, as in
  the run). For nominal resistance, the script's ``prepare`` step was run on a copy in which
  ``*RES`` values are not scaled
  (``RESULT func slow 0.228 0.185 5.864 0.42 4.231 2.607 0 0 0 clean``).
- In every session, ``find_timing_paths`` and ``report_checks`` on the paths above, the worst
  path with ``set_false_path -from`` both test controls, and ``-through`` every functional pin
  of the four partitions.

Not checked: the fast and typical corners, the ``shift`` mode, hold, and the partition's
interior under a real input slew at its pins.
