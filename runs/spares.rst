Spare cells
===========

Release 1.2 places spare clusters in both levels after global placement (``doc/plan.rst``,
section "Spare cells"). This record keeps the development runs that decided the count and the
wiring, and the checks that were seen to fail.

Count and reach
---------------

The first script covered every register of every unit within 150 um (Manhattan, less a 20 um
margin for the legalizer), with two clusters of two flops and twelve gates at each site. On the
global placements of release 1.1 (``3_3_place_gp.odb`` of the make signoff run at 13daa20) it
asked for 108 clusters (1,944 cells, 11% of the cells) in the partition, and with Euclidean
distance and a 10 um margin still 68 clusters in the partition and 98 in the top (1,764 cells,
13.6%). Flat placement spreads the units: an RMW engine's registers cover 800 by 170 um, the
readout's run 2,950 um along the channels. At that count the level would carry 740 spare flops
on the free-running clocks, and the idle power target of 15% leaves room for about a third of
that.

The reach is therefore measured from a unit's centre (the register nearest the median of its
registers' places), and from every register only for the pipeline that runs along the top's
channels (the readout and the span fan-out, 200 um). On the same placements that gives:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare flops
     - share of the level's cells
   * - partition
     - 20
     - 360
     - 40
     - 1.9% (of the placed dev14 partition)
   * - top
     - 42
     - 756
     - 84
     - 5.3%

A cluster of the first version of the crossing keep-out (100 um around the crossing of the
channels) could not be placed for the readout's registers beside the crossing, since every
register within reach of them lay in the keep-out; the keep-out is 50 um.

First build with spares (dev14)
-------------------------------

``make signoff`` at commit 2984427 built the partition with 20 clusters. Sign-off of
``rast_partition`` failed two checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 77 of 21029 loaded nets have no or partial parasitics (unrouted or open?): spare_007_tie_3, spare_008_tie_2, ...
   FAIL  grid         6 of 7 items passed
           fail pins: 640 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_001_gate_9/VDD, ...

The spare gates and ties were set dont_touch in the placement hook, and ODB refuses to connect a
pin of a dont_touch cell, so the flow's later ``global_connect`` passed their 640 supply pins
by. The tie nets had the names of their tie cells (``spare_007_tie_3`` both), and the SPEF's
name map then holds the name twice; the tie nets were routed and extracted. The hook now runs
``global_connect`` before it sets dont_touch, and names the tie nets ``spare_NNN_low_K``
(commit 8dc5341). The run was stopped during the top's global placement.

Free branch and the top's overflow (dev15)
-------------------------------------------

``make signoff`` at 8dc5341 passed every check of ``rast_partition`` but one:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.52189 ns (at most 0.5), u_readout.pin_address[11]$_DFF_PN0_/CLK at 1.885, mean 2.407; 66 of 77 port registers over

The partition's post-tree hook takes delay buffers off the free branch so that the pin
registers are clocked with the gated ones (``RAST_FREE_CHAIN_TRIM``). Release 1.1 took nine
off, which moved them by about 0.9 ns. With 40 spare flops on the free branch the tree builder
left it only about 0.4 ns behind the gated registers, so nine off left the pin registers
0.52 ns early. The partition's hold slack also fell from +0.101 ns to +0.029 ns.

The top was built from that partition's views. Its global route overflowed by 963 units
(release 1.1: 131), and detailed routing stalled near 877 violations for over an hour, so the
run was stopped. The overflow lay within 200 um of the crossing (about 1,000 units of the
congestion report's gcells), at the horizontal channel's mouth (about 230) and at the channel's
east end (about 200), most of it on gcells of no capacity over the partitions' edges.

Two global-route runs of the top on the same views told the causes apart:

.. list-table::
   :header-rows: 1

   * - run
     - spare clusters
     - hold buffers after the tree
     - overflow
   * - release 1.1 (13daa20)
     - none
     - 447
     - 131
   * - keep-outs of 300 um at the crossing and 100 um at the mouth
     - 32
     - 863
     - 1,068
   * - no clusters for the readout and span fan-out (strip only)
     - 18
     - 859
     - 712

The extra hold buffers came with the early partition views and not with the spares: the
partition's output ports were clocked about 0.5 ns early, and the top repaired hold on every
path out of them. With four buffers off the free branch (commit 994da6f), sign-off read the
partition's port skew at 0.354 ns (``signoff run signoff/rast_partition.toml --only clocks`` on
that partition), against 0.370 ns at release 1.1.

The placed-design check
-----------------------

``scripts/check_spares.tcl`` was seen to fail on two bad inputs:

- the partition's placement of release 1.1, which has no spares: 24 misses, every region short
  of flops and gates;
- the top's global placement of release 1.1 with spares added but not stitched: 168 misses,
  every spare flop without a net on SCD and SCE.

On the placed partition of dev14 it passed, with at least four spare flops and 24 spare gates
within 150 um of each unit's centre.

Both levels with spares (dev16)
-------------------------------

``make signoff`` at 994da6f, with the build folder seeded with the partition built at that
commit's settings. Both partition runs signed off:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The late-kit ECO kept all 360 spares of the partition at their frozen master and place
(``scripts/check_spares.tcl`` with the frozen database as reference), and the ECO partition
still meets the spare plan. The top's repair after the tree added 455 hold buffers (release
1.1: 447), so the partition's views were back in line.

The top placed 36 clusters (648 cells, 72 flops). Its first global route overflowed by 594
units against 131 at release 1.1:

.. code-block:: text

   Metal1           28656          2757            9.62%             1 /  0 / 73
   Metal2          193231         47297           24.48%             0 /  2 / 140
   Metal3          252934         67313           26.61%             3 /  0 / 322
   ...
   Total          1079369        163340           15.13%             6 /  4 / 594

269 of the 594 units are one net: the repair put a buffer of the north-edge port ``scan_in[0]``
(whose load, partition 0's scan input, faces the vertical channel) at the vertical channel's
north end, and the net ran along the die's north edge over partition 2, on gcells of no
capacity. About 190 units lay at the crossing and 63 at the horizontal channel's mouth
(release 1.1: about 76 and 30), and no spare net carried any. Detailed routing went down to 21
violations after 55 iterations, slower than release 1.1's route of the same size. The overflow
stays above release 1.1's and is open: the spares add 4% of the top's wire length
(1,536,688 um against 1,471,255 um), and the one detour is a placement of the repair that
moves with any change ahead of it.

The top's spare check on the placed database missed once:

.. code-block:: text

   readout              clk_core     200       132            4           17
   FAIL readout on clk_core: 17 spare gates within 200 um, 24 needed

The legalizer spread a site's 36 cells along the horizontal channel beyond the 10 um margin.
With a 40 um margin (commit 5943d2e) the top's placement from the same floorplan and views
has 42 clusters (756 cells, 84 flops, 5.0% of the other cells) and passes. That placement was
not taken further.

The north-edge detour and the display end (dev17, dev18)
--------------------------------------------------------

Both builds are top runs from dev16's floorplan, synthesis and partition views (the partition
of dev16, signed off), placed and globally routed again at eight threads.

The scan input's repeater (``place3166``) was left by timing-driven global placement over
partition 2's north-east corner, at (2382.8, 2698.8) um. There its place belongs to no arm of
the channels, so the waypoint step of ``arm_split.tcl`` left its nets alone, the legalizer took
it to the vertical channel's north end, and global routing ran its input along the die's north
edge. ``arm_split.tcl`` now moves a buffer or inverter over a partition that joins a far strip
pin to a pin beyond the strip to the horizontal channel's mouth (commit 623a6b6). On dev17 it
moved three (``place3166``, ``place2910`` and ``place2912``), and the first global route's
overflow fell from 594 to 158 units:

.. code-block:: text

   Total          1079215        162475           15.05%             5 /  6 / 158

Read from the congestion report that dev17's global-route step wrote, its gcells grouped by
place (the report sums to 345 units against the 158 of the log's table, which was not
reconciled, so only the places are read from it): 254 units lie within 300 um of the crossing,
mostly on gcells of no capacity over the partitions' corners beside the north and south arms,
on the readout's data nets and repair buffers' nets; 53 at the horizontal channel's east end
(x 4,160 to 4,260 um), on the tie nets of the readout cluster ``spare_030``/``spare_031`` at
(4,250.2, 1,356.1) um and the display ports' nets around it; and 38 at the mouth and in the
strip. No net ran over the north edge.

dev17's detailed route (eight threads, cores 0 to 7) went from 14,367 violations to 12 in its
first 64 iterations without reaching 0 (release 1.1's reached 0 at its 64th), then routed again
after the antenna repair from 1,701 down to between 25 and 44, where it stood after about 45 more
iterations when these records were written (16:25, 1 h 43 min into the step). It did not
converge in that time; its finish, sign-off and the late-kit and metal builds on it did not run.

dev18 tried a keep-out of 200 um from the die's east edge in the horizontal channel for the
spare clusters, on dev17's placement otherwise. The east end's overflow went (the readout
cluster there moved west), but the first global route's total rose to 179 units:

.. code-block:: text

   Total          1079315        162201           15.03%             4 /  6 / 179

Its report put 288 units within 300 um of the crossing (dev17: 254) and 45 at the mouth (20),
none of it on spare nets. The crossing's share moves by that much with any change ahead of
global routing (runs/top_route.rst), so the two runs do not tell whether the keep-out helps
there; the flow was left as dev17 built it, which also reached detailed routing. Both stay
above release 1.1's 131 units, and the pending row says so.

Spare clock gate (idle power)
-----------------------------

The idle power check read 17.05% on the frozen build of commit 2172dec's flow (``make signoff``
on a clean clone of commit bab0e29), against 15% and 12.37% in release 1.1. The partition's 40
spare flops hung on the free-running ``clk_core`` branch, so they and the buffers that fed them
switched at idle. A split of that run's idle power by instance (OpenSTA on its idle SAIF and
SPEF, the same inputs as ``make idle-power``) gave 0.71 mW in the 160 spare flops of the four
partitions, 6.82 mW in the partitions' clock buffers and 3.68 mW in the top's, of 15.76 mW.

Each level's spare flops now take their clock from one ``sg13g2_lgcp_1`` a domain
(``spare_clock_gate_clk_core`` in the partition), on the domain's port net, whose enable is the
``scan_en`` port's net (``flow/common/spares.tcl``, ``RAST_SPARE_CLOCK_GATE``). The tree
builder builds the free branch to the gate and a tree of its own behind it, which switches in
scan shift only. The gate is a latch gate without a test input, so the gate-closing check, which
binds to the RTL's ``sg13g2_slgcp_1`` gates, does not take it for one of them. A change that uses
a spare flop moves the gate's enable to a constant one, a signal net.

In the first partition built so (``make part-final``, development build), the tree builder put
40 sinks on ``spare_clock_clk_core`` and 75 on the free registers' net, and the free registers
came out 0.31 ns behind the gated ones at the slow corner (means 2.661 and 2.352 ns), since the
spare flops no longer pulled the free branch's delay chain in. Seven delay buffers off the
chain in place of four put them at 2.368 ns against 2.352 ns (``RAST_FREE_CHAIN_TRIM``).

With the gate shut in the functional constraints (``scan_en`` held at 0), the spare flops have
no clock there and the scan data pin after each is an unconstrained endpoint (40 in the placed
partition). Sign-off's constrained and clocks checks pass on it. The project's placed-design
check and flat timing count those endpoints apart when their driver, followed back through
one-input cells, is a spare flop (``scripts/spare_endpoints.tcl``), and clock insertion measures
the spare flops with ``scan_en`` at 1, against the same limits.

``scripts/check_spares.tcl`` now also holds every spare flop to a spare clock gate and the gate's
enable to ``scan_en``. On a copy of the placed partition with one flop's clock moved to the port
net and the gate's enable to ``test_mode`` it failed with both misses; on the placed partition it
passed (40 flops, 240 gates, 1 clock gate). ``scripts/check_placed.tcl`` with an SDC that only
makes the clock failed on 78 unconstrained endpoints besides the 40 spare-launched ones.

The partition placed by ``make ci`` on a clean clone of commit f185883, whose spare script takes
the nearest place through one shared helper, is byte for byte the build's placed partition
(``3_place.odb`` 9fcd7034aa3c), with the spare clock gate at (1105.9, 884.5) um.

