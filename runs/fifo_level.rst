FIFO_LEVEL change by ECO
========================

``FIFO_LEVEL`` could show a level above its high-water mark, because the mark followed the
registered level one edge late and a clear set it to 0 with words stored. The mend makes both
registers load from the same next level. It is an RTL change after freeze, and new runs of the
top with it did not route (``runs/top_route.rst``, "The FIFO_LEVEL change and the decay
sequencer"): timing-driven global placement moved whole clusters of the strip to the crossing
with each small change to the netlist. The change therefore goes into the frozen top by ECO,
as the requirements describe for a change after freeze.

How the ECO works
-----------------

- The frozen RTL, testbench and top flow are those before the change, so that make rebuilds
  the frozen top. The change and its testbench run are patches in ``eco/fifo_level/``, which
  ``make fifo-sources`` applies to a copy.
- ``make fifo-synth`` runs the top flow's own synthesis on the patched copy, with the frozen
  partition's views. ``make fifo-patch`` (``scripts/eco_cone.py``) takes the fan-in cones of
  the registers in ``eco/fifo_level/registers.txt`` (the eleven ``high_water`` registers) from
  that netlist, down to registers, hard blocks, ports and constants that the frozen netlist
  also has, and fails on any anchor it cannot find there.
- ``make top-fifo`` runs the ECO rounds of ``flow/eco/eco.tcl`` on a copy of the frozen top's
  final database, on the kit as released. Round 1 puts the cones in
  (``flow/eco/netlist_patch.tcl``: new cells at the mean place of their pins, the gates that
  drove the old D pins swept while they drive nothing), repairs, legalizes the new cells with
  the others locked and routes the changed nets incrementally.
- ``signoff/rast_top-fifo.toml`` signs the result off with the patched bench, proves it
  against the patched RTL's netlist (equiv) and holds ports, pins, pin order and outline to the
  frozen top ([frozen]). ``make fifo-kept`` counts the frozen cells kept in place.
- The late-kit ECO of the top starts from this database (``signoff/rast_top-eco.toml``).

On a placed copy of the frozen top the patch adds 233 cells, removes 59 dead ones, and leaves
the cone of every other register, every output port and every hard-block input as it was
(a structural comparison of ``write_verilog`` before and after).

The frozen top's shorts
-----------------------

The frozen top ends its detailed route on 24 Metal1 shorts with partitions 3 and 1, on two
nets that turn a corner of the crossing (``runs/top_route.rst``, "The frozen top without the
change"). The ECO's first round routes the changed nets and the nets of the frozen top's
violations, and the first tries did not clear them:

.. list-table::
   :header-rows: 1

   * - ECO run (round 1)
     - after the route
     - after the cleanup rounds
   * - incremental route, cleanup as in the late-kit ECO (2172dec)
     - 8, all on ``net4851``
     - stopped in the second cleanup: ``drt::check_drc`` failed with ODB-0269 on writing its
       markers
   * - cleanup routes with the signal layers set to Metal2 and above (6ef87e4, withdrawn)
     - 8
     - 12, then 22, still on Metal1 inside partition 3, so the router's layers were not what
       put the wires there

``net4851`` runs from a repeater in the vertical channel 56 um north of the crossing to one in
the horizontal channel 418 um east of it, and the guides took it across the corner of
partition 3. The ECO now gives both nets a repeater at the crossing's centre
(``flow/eco/crossing_repeaters.tcl``, nets in ``eco/fifo_level/crossing_nets.txt``), so that
each part runs along one channel. ``drt::check_drc`` failing in a cleanup round is caught, and
the router's report then counts alone.

With the repeaters the ECO's rounds routed clean (0 violations in each round), kept 13,850 of
the frozen top's 13,909 standard cells in place (99.58%), and the sign-off checks that had run
when it was stopped passed (equiv, frozen, antenna, placement, crossings, structure, grid).
Flat timing (``make own-checks-fifo``) then failed at the slow corner:

.. code-block:: text

   func   slow    -0.082    0.252  ...  FAIL negative max slack
   Startpoint: u_stream.u_fifo.u_read.write_gray_seen[9]$_DFF_PN0_
   Endpoint: u_stream.u_fifo.u_read.high_water[2]$_DFFE_PN0P_
   ... eco_fifo_c134/Y (sg13g2_nand3_1)  slew 0.883  delay 0.973 ...
   11.921 data arrival time, 11.840 data required time

The new cone is the longest path of the strip (the write pointer's Gray-to-binary chain, the
subtractor, the compare and the mark's multiplexer, 9.2 ns of data path), and it came at
synthesis sizes. The ECO's own timing, with the flow's SDC on its extraction, agreed (-0.078 ns
after round 3), but each round's repair, which judges the nets it changes from estimates, had
reported the path fixed (``final ... WNS 0.057`` against a margin of 0.05 ns in round 2). Freeing
repair from keeping each cell's footprint (``ECO_MATCH_FOOTPRINT=0``) gave the same changes in
every round, so the footprint was not what held it. The FIFO_LEVEL ECO now repairs setup to a
margin of 0.25 ns (``ECO_SETUP_MARGIN`` in ``flow/eco/fifo.mk``) and keeps the free footprint;
the late-kit ECO keeps its settings.


With the margin of 0.25 ns, round 1 swapped or resized 36 cells and added 240 (13 cells moved,
358 nets routed again), and the ECO's own timing on its extraction read +0.084 ns at the slow
corner after round 2 (hold +0.249 ns slow, +0.056 ns fast), with 0 routing violations in every
round. ``signoff run signoff/rast_top-fifo.toml`` on that database (cores 8 to 14, ``-j 6``, 20:22 to
21:18) ends:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rast_top-fifo: 31 passed; not applicable: rebuilt, faults, record
   figures: ... setup_slack_ns=0.15825 hold_slack_ns=0.059433 ...

``make own-checks-fifo`` on the same database (cores 0 to 7):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run (patched RTL)
     - XCHECK PASS
   * - flat timing
     - PASS, func slow setup +0.155 ns, func fast hold +0.060 ns
   * - insertion
     - PASS, 3.779 ns at most on clk_core
   * - TopMetal2
     - PASS
   * - idle power
     - FAIL, 17.04% (idle 15.764 mW, workload 92.505 mW of standard-cell power)
   * - scan simulation, both levels
     - PASS, 13,525 top scan flops on chains, 0 mismatches in 77,934 bits
   * - gate check (every run of the patched bench, ``fifo_level`` included)
     - PASS
   * - kept cells (``make fifo-kept``)
     - 13,847 of 13,909 frozen standard cells in place (99.55%)
   * - model timing
     - MODEL TIMING PASS

The idle ratio was 12.37% in release 1.1. ``make idle-power`` on the frozen top of this build,
without the change, reads 17.05%, so the rise comes with the frozen build (partition spares,
top without spares, new placement) and not with the ECO. It stands in ``signoff/pending``.

Where the idle power goes was read in a one-off ``sta`` session (not in the repository) on the
inputs of that ``make idle-power`` run (``build/fifo/checks/power/final``: both netlists, both
SPEF files, the SDC and the idle and workload SAIF windows), with the instance power of every
standard cell summed by level and kind, and the partition's free-running ``clk_core`` branch
(from ``clkbuf_regs_0_clk_core``) walked in its netlist, each buffer classed by the flops
below it:

.. code-block:: text

   idle, mW            clock tree   flops   logic   spare cells
   partitions (4)          6.842    1.358   1.712   0.711
   top                     2.279    1.051   1.811   0.000

   free clk_core branch, one partition (84 buffers; 75 flops, 40 of them spares)
     buffers that feed only spare flops     17    0.412 mW
     buffers that feed spares and others    29    0.654 mW
     buffers that feed no spare             25    0.534 mW
     buffers that feed no flop              13    0.004 mW
     spare flops (clock pin)                40    0.178 mW

The four partitions are alike, and the workload window gives the same clock figures. The
spares' share is 2.36 mW (their flops and the buffers that feed only them) to 4.98 mW (with
the shared buffers), in both windows; without it the ratio would be 14.87% to 12.33%, the
second near release 1.1's 12.37%. So the rise is the cost of the spare flops' clock: the plan
wires them to the free-running tree of their domain, the tree builder then reaches every
cluster, and the design review's estimate of 0.6 to 0.9 mW counted the flops and not those
branches. Meeting 15% again needs a change to how the frozen build clocks its spares, which
this change does not make.

The late-kit ECO of the FIFO_LEVEL top
--------------------------------------

``make part-eco`` and ``make top-eco`` on the kit's late update, the top starting from the
FIFO_LEVEL top of ``make top-fifo`` (commit c87e51f), eight threads on cores 0 to 7 for the top
and four on 8 to 11 for the partition. The partition ECO was run twice in this folder, with the
``flow/eco/eco.tcl`` of commits dee8be5 and fad7bf3; both wrote the same ``6_final.odb``
(sha256 ``cbbb3db9cf2e``) and the same SPEF but for its date line, and the partition views
written from it again equal, byte for byte, those that the top ECO read.
``signoff run signoff/rast_partition-eco.toml`` on that database: SIGNOFF PASS, setup
+0.095 ns, hold +0.096 ns.

The top ECO's own timing after each round (slow-corner setup, fast-corner hold, on its
extraction at sign-off's capacitance factors):

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - after round 1
     - after round 2
     - after round 3
     - route
   * - 1 (flow of dee8be5)
     - footprint-matched, setup margin 0.05 ns
     - -0.286 / -0.014
     - -0.159 / +0.030
     - -0.123 / +0.031
     - 0 violations in every round
   * - 2 (stopped)
     - whole top without footprints, 0.25 ns
     - not reached
     - 
     - 
     - round 1: 8 to 10 shorts of ``net4178`` with partition 1 (Metal1, Metal5) after each
       of three cleanup routes
   * - 3 (stopped)
     - as 1, and the cone resized alone to 0.25 ns in every round
     - not reached
     - 
     - 
     - round 1: 16 shorts of ``net3105`` and ``net4230`` with partitions 1 and 3 after two
       cleanup routes
   * - 4 (commit fad7bf3)
     - as 1, and the cone resized alone to 0.25 ns in rounds 2 and 3
     - -0.286 / -0.014
     - -0.023 / +0.026
     - +0.038 / +0.031
     - 0 violations in every round
   * - 5 (commit df8534f)
     - as 4, and a fourth round that restores one clock route and repairs nothing
     - -0.286 / -0.014
     - -0.023 / +0.026
     - +0.038 / +0.031; round 4: +0.033 / +0.045
     - 0 violations in every round

In run 1 every miss after round 3 was one of the eleven ``high_water`` endpoints of the new
cone, from ``u_stream.u_fifo.u_read.write_gray_seen[7]`` through the pointer's Gray decode, the
level subtractor and the compare (-0.12 ns at ``high_water[6]``). Repair judged them met after
four pin swaps (+0.051 ns), on its own estimate, and they were not. The cone came in at
synthesis sizes; the FIFO_LEVEL ECO met it on the kit as released with repair that did not keep
footprints (36 cells upsized in its first round), while the late-kit ECO keeps footprints
everywhere else.

Runs 2 and 3 changed more in round 1, whose route is a full one, and each ended that round on
shorts with a partition at the crossing's corners, where nets from the vertical channel turn
into the horizontal one (the frozen top's shorts in the section above lie there too); the
nets differed from run to run. Both were stopped. Run 4 keeps round 1 as in run 1, which it
repeats exactly (3,454 cells swapped or resized, 1,380 moved, 5,446 nets routed again, 0
violations), and resizes the cone's 233 cells alone, every other cell held, in rounds 2 and 3
(``ECO_CONE_CELLS``, ``ECO_CONE_ROUNDS`` in ``flow/eco/rules.mk``): 6 and 1 cells upsized,
whose routes are incremental (85 and 11 nets). Its result: 0 banned instances, 14,062 of
14,076 unbanned cells of the FIFO_LEVEL top kept in place (99.90%), 117 new instances,
``6_final.odb`` sha256 ``eede5905a1b9``.

``signoff run signoff/rast_top-eco.toml`` on it (``make signoff-top-eco`` on cores 0 to 7):
lock, design, size, structure, crossings, equiv, grid, frozen, placement, antenna, routing,
parasitics, electrical, slack, corners, macros, power, coverage, bench, constrained, sdc,
exceptions and ir passed; drc, mutants and the rest had not ended when the session stopped;
lvs ended in an error, ``inside/rast_partition: nothing shows that this macro is clean``,
because the partition's sign-off report named an earlier write of the partition GDS (the
rebuilds of the ECO partition wrote the same layout under new date stamps, and the views' copy
was from another of them); and clocks failed:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 1496 s
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.52471 ns (at most 0.5),
         u_perf_counters.u_chunk_count.high_half_next[10]$_DFF_PN0_/CLK at 3.467, mean 2.943;
         1 of 52 port registers over

In the FIFO_LEVEL top the same check read 0.311 ns, that register within it. The cause was read
from the clock path to that register in a one-off OpenROAD session on each final database (the
late kit's or the released kit's slow Liberty, each build's own SPEF at nominal RC) and from the
wire of its gate's feed, ``clk_core_gate_feed4097`` (``clocktree_gate_feed4098`` to
``u_perf_counters.u_counter_gate.u_gate``): round 1's full route drew that feed with 1,760 um
of wire (1,000 of them on Metal5) against 848 um in the FIFO_LEVEL top, 0.308 pF against
0.118 pF, and the slower edge at the 1x gate's clock pin (0.096 against 0.065 ns) took its
output from 0.511 to 0.760 ns. ``make own-checks-eco`` on this database, run until it was
stopped for the trial below: flat timing PASS (func slow setup +0.037 ns, func fast hold
+0.057 ns), insertion PASS (4.003 ns at most on clk_core), TopMetal2 PASS, idle power FAIL at
17.21% (the frozen build's spare clocking, above). That run was stopped for the trial below,
and its other checks were then run on the same databases with the same settings (``make -k
scan-sim gate-check eco-banned eco-spares model-timing`` with own-checks-eco's variables, cores
8 to 11): scan simulation PASS at both levels (0 mismatches in 16,128 and 77,934 bits), gate
check PASS in every bench run (``fifo_level`` included), BANNED CELLS PASS at both levels
(100.00% and 99.90% kept), spare check PASS (360 of 360 spares kept), MODEL TIMING PASS.

Three trials of a fourth round on a copy of this build's folder, from round 3's database and
extraction, are not in the flow. A buffer of the feed driver's master at the
gate moved that register's clock 0.02 ns earlier at the slow corner (the new buffer and the
long wire cost what the gate's sharper edge saved); with a setup repair in the same round, two
pin swaps on the cone took setup from +0.038 to -0.019 ns once routed and extracted; and an
incremental route of the feed alone drew it again at 1,756 um.

Run 5: the feed's route restored
--------------------------------

Two ways to give the feed its FIFO_LEVEL-top route back were tried on copies of the build
folder, eight threads on cores 0 to 7.

- Round 1 with the wires of every clock net that it does not touch kept through its full route
  (575 of 678 clock nets), run to the end of its global route only: the global router routed
  the other 16,961 nets around the kept wires, and its overflow rose from 116 to 304 units
  (Metal1 39, Metal2 118, Metal3 92, against 6, 42 and 47). A detailed route was not tried, as
  the shorts at the crossing's corners in runs 2 and 3 came from first rounds with less
  overflow than that.
- A fourth round from round 3's database (``flow/eco/eco.tcl``, CLOCK ROUTES): the feed takes
  its wire back from the database that the ECO started from, where its three pins
  (``clocktree_gate_feed4098/X``, ``u_perf_counters.u_counter_gate.u_gate/CLK`` and the
  antenna diode ``ANTENNA_44``) stand at the same masters, places and orientations; the 15
  nets whose wires lay on it or within a spacing of it lose theirs and are routed again,
  incrementally. The round repairs nothing, since its parasitics are the last extraction's.
  Result: 855.9 um of wire segments on the feed (Metal2 and Metal3, as in the FIFO_LEVEL top),
  0 violations after the detailed route, and on its own extraction slow setup +0.033 ns and
  fast hold +0.045 ns (round 3: +0.038 ns, +0.031 ns). In a one-off OpenSTA session on the
  round's database with its slow-corner extraction and the late kit's slow Liberty, the clock
  of ``u_perf_counters.u_chunk_count.high_half_next[10]`` arrived 0.267 ns earlier than after
  round 3.

The second is in the flow as run 5 (commit df8534f, ``ECO_CLOCK_ROUTE_ROUND``,
``ECO_CLOCK_ROUTES`` and ``ECO_CLOCK_ROUTE_SOURCE`` in ``flow/eco/rules.mk``, four rounds at
the top). Its round 4 was run first on the copy; its database, extraction, logs and reports
were put into the build folder after round 3, and the flow's finishing steps (``do-finish``,
``do-gds``) and the banned-cell check were run there with ``make top-eco``'s arguments. To
show that ``make top-eco`` gives the same, it was then run whole in a second folder
(``ECO_WORK`` elsewhere, the kit and the partition views copied in): rounds 1, 3 and 4 wrote
the same databases byte for byte (``5_eco_4.odb`` sha256 ``ea7af69e8545``), the same ECO
report, and the same ``6_final.odb`` (sha256 ``ea7af69e8545``, a copy of round 4's), and the
GDS differed only in its date stamps. 0 banned instances, 14,062 of 14,076 unbanned cells of
the FIFO_LEVEL top kept in place (99.90%), 117 new instances.

The partition's sign-off was run again first (``make signoff-partition-eco``, cores 8 to 14),
on the partition GDS that the top's views hold (the views' copy was replaced by the ECO
partition's own ``6_final.gds``, which differs from it only in date stamps): SIGNOFF PASS, 30
passed, setup +0.095 ns, hold +0.096 ns, as before.

``make signoff-top-eco`` on run 5 (cores 8 to 14): **SIGNOFF PASS rast_top-eco**, 31 passed,
none pending. Its figures: setup +0.033 ns (func, slow), hold +0.045 ns (fast), clk_core port
skew 0.378 ns (limit 0.5), clock slew 95 ps, 0 DRC violations, 0 router violations, IR drop
0.253% (3.04 mV), 1,205,664 um of wire.

``make -k own-checks-eco`` on run 5 (cores 8 to 14): flat timing PASS (func slow setup
+0.031 ns, func fast hold +0.067 ns), insertion PASS (3.826 ns at most on clk_core), TopMetal2
PASS (no shape at either level), scan simulation PASS (0 mismatches in 16,128 bits at the
partition and 77,934 at the top), gate check PASS in all twelve bench runs (``fifo_level``
among them), BANNED CELLS PASS at both levels (0 banned; 100.00% and 99.90% kept), spare check
PASS (360 of 360 kept), MODEL TIMING PASS; idle power FAIL at 17.18% (idle 16.100 mW against
93.713 mW of workload standard-cell power), the frozen build's spare clocking, as above.

``make handoff`` (cores 8 to 14) then wrote the views of the FIFO_LEVEL top and of run 5 with
their partitions, from the databases and sign-off runs above, and read them back. Each supply
netlist equals the database that its sign-off's LVS passed (run 5's top: 232,645 instances,
17,610 connected nets, 193 ports). The chip-level read of the top's views gave, at worst over
port groups, modes and corners, setup +2.789 ns and hold +0.143 ns for the FIFO_LEVEL top and
setup +2.546 ns and hold +0.140 ns for run 5.

The FIFO_LEVEL ECO on the spare-clock-gate frozen top
-----------------------------------------------------

The frozen build was rebuilt with the spare flops behind their own clock gate and the top's
nets kept out of the partitions (frozen top ``6_final.odb`` 4a8e88efccc0, commit 97c1f3d;
``runs/signoff_top.rst``). ``make top-fifo`` on it, eight threads, with the crossing repeaters
found in the ECO's own route (``ECO_CROSSING_CUTS``) in place of the list of two nets by name:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - high_water cone after the last round (ECO's extraction, slow corner)
   * - 1 (commit 97c1f3d)
     - three rounds, setup repair to 0.25 ns with pin swaps
     - -0.147 ns; the repair had judged +0.261 ns after eight pin swaps in round 3
   * - 2
     - and the cone resized alone to 0.5 ns in rounds 2 and 3, as the late-kit ECO does
     - -0.055 ns after round 2, -0.127 ns after round 3
   * - 3
     - and five rounds, the cone resized in rounds 2 to 5
     - -0.127, -0.071 and -0.122 ns after rounds 3 to 5
   * - 4 (commit 2d5e911)
     - and no pin swaps in the setup repair (``ECO_SKIP_PIN_SWAP``)
     - +0.217 ns after round 2, +0.253 ns after rounds 3 to 5

The cone's critical path runs through a chain of XOR gates and two ``sg13g2_nand3_1`` (the
kit's only nand3 size) that drive 60 to 80 fF of wire to the next stage; each round's swaps,
judged on estimates for the nets that they rerouted, moved the path from one of those gates to
the other. Round 1 changed 347 nets and was routed incrementally; every round ended on 0
routing violations, and 13,842 of the frozen top's cells (99.55%) kept master and place. The
late-kit top ECO now also swaps no pins (commit d1c792f).

``make -k -j 4 own-checks-fifo`` on run 4: XCHECK PASS, FLAT TIMING PASS (func slow setup
+0.370 ns, hold +0.131 ns; func fast hold +0.041 ns), INSERTION PASS (at most 3.738 ns), TopMetal2
PASS, the scan simulation of both levels PASS (0 mismatches in 16,128 and 77,934 bits), the gate
check PASS in every bench run (``fifo_level`` among them), kept cells 99.55%, IDLE POWER PASS at
13.34% (idle 11.724 mW, workload 87.904 mW), and MODEL TIMING FAIL at the partition view's
``span_almost_full`` as on the frozen build (``rast_top_model_timing``). Its sign-off (``make signoff-top-fifo`` on cores 8 to 11) failed
clocks at the frozen top's pin, 480.45 ps of slew at ``u_decay_sequencer.busy_centre[1]`` against
150, and passed placement, antenna, equivalence, routing, frozen, power, grid, parasitics,
electrical, slack, corners, IR, bench, exceptions, constrained, SDC, LVS, DRC, macros, gatesim,
RTL, the mutants, levels and goals:

.. code-block:: text

   SIGNOFF FAIL rast_top-fifo (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

The clock slew rows for this top were added to ``signoff/pending`` while the run was going, after
its clocks check had read the list.

Seen to fail
------------

- The testbench run ``fifo_level`` with the frozen RTL (``tb.patch`` alone, ``signoff run
  --only lock,design,bench``): ``BENCH FAIL fifo_level: 25 errors``, first ``first word after
  a clear: FIFO_LEVEL 00000001, level 1 above its mark 0``, and in the second case
  ``clear_counters with words stored: FIFO_LEVEL 000001f2, level 498 above its mark 0``. With
  both patches ``make bench-fifo`` passes.
- ``scripts/eco_cone.py`` stops on a register pattern that matches nothing, on a pattern that
  matches a gate, on a register or an anchor missing from the frozen netlist, and on a missing
  Liberty file. ``rast_netlist_patch`` checks every name before its first edit and left the
  database unchanged on a patch with a bad anchor.
- The clock route round of ``flow/eco/eco.tcl``, run as round 4 on a copy of run 5's folder
  after round 3: with ``ECO_CLOCK_ROUTES`` naming a clock leaf net whose load ``clkload0``
  round 1 moved, it stopped on ``the pins of clknet_1_1__leaf_clk_core_east4078_seg54108
  differ from frozen.odb``; naming a signal net, on ``net4851 is not a routed clock net in
  both databases``; and with a copy of the flow whose ``copy_wire`` shifts every point by
  10 database units, on ``the copy of clk_core_gate_feed4097 differs from its source``.
