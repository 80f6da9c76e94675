Top global routing and the array centre
=======================================

The top routes in the west strip and in the two channels between the partitions.
The partitions own Metal2 to TopMetal1 over their area and TopMetal2 is left to the
chip, so every wire between the strip and the array runs along the horizontal channel,
and every wire between the east and west halves of the array passes the 25 x 25 um
crossing at the centre (design review R8). The horizontal channel holds 59 tracks on
each of Metal3 and Metal5, and the vertical one 52 on each of Metal2 and Metal4.

Method
------

Each experiment ran global routing on the clock-tree database (``4_cts.odb``) with the
boundary diodes placed as in the flow, three congestion iterations and four threads,
and read the congestion report by region: the strip, the two channels, the crossing,
and gcells inside a partition, where capacity is 0 and every unit of usage is a wire
that global routing drew over the partition. Demand across a cut was counted from pin
and cell positions: a net with pins on both sides of a cut in a channel has to cross
it there. The full flow's global route runs 30 iterations.

Causes and fixes
----------------

- Scan chains were stitched as a serpentine of 40 um bands across the whole die, so a
  band joined strip flops to flops in the vertical channel straight over a partition.
  The top now chains the strip as before and then runs along the channels
  (``flow/rast_top/scan_order.tcl``).
- Cells in the vertical channel reach anything east or west only through the
  crossing, and the clock's channel branch had leaf nets on both sides of it. The
  channel registers now get one branch each side of the crossing, and placement keeps
  out of the vertical channel beyond the partitions' pin zone.
- The FIFO's 266 tie cells spilled out of the band beside its pins into the channel
  mouth, which put 70 extra nets through the mouth. The mouth's first 150 um are
  closed to the legalizer and the ties are put back beside their pins before
  legalization (``flow/rast_top/place_ties.tcl``).
- With all 88 partition pins on the north edge, 113 to 120 nets had to cross the
  centre in a channel whose gcells give about 100 horizontal tracks. The span and
  sweep pins stay on the north edge, and the readout, status, clock, reset and test
  pins move to the east edge, so the partitions of a column face each other across
  the vertical channel. The readout is merged per column pair (0 with 1, 2 with 3)
  between the facing pins.
- The flow starts every cell at the die centre, which lies on the partitions. After
  the default 20 steps of initial placement, readout cells were still spread over the
  strip and the channel, and global placement diverged at an overflow of 0.19. With
  100 steps they sit at their pins. Global placement still reports divergence and
  keeps its best snapshot, at an overflow of about 0.2, and the legalizer does the rest.
- The channels hold few cells, so their tracks are given whole to global routing. The
  strip keeps 30% of Metal2 and Metal3 and 10% of the layers above for pin access.
- The top's TopMetal1 straps moved a quarter pitch off the partitions', since the new
  east-edge pins carry the partition's abstract obstruction to the die edge and the
  straps at the old offset no longer fitted in the vertical channel (PDN-0179).

.. list-table:: Global route after three iterations (total overflow)
   :header-rows: 1

   * - step
     - total
     - over partitions
     - horizontal channel
   * - start (serpentine scan, flow's layer reserve)
     - 9,201
     - 8,727
     - 469
   * - channel tracks whole to global routing
     - 5,742
     - 5,269
     - 404
   * - scan along the channels
     - 2,535
     - 2,271
     - 202
   * - vertical channel kept free, clock branch each side
     - 1,867
     - 1,550
     - 255
   * - mouth closed to the legalizer, ties back at the FIFO
     - 1,157
     - 972
     - 165
   * - partition pins on both edges, readout merged per column pair
     - 1,726
     - 1,443
     - 75
   * - initial placement of 100 steps, vertical channel's tracks whole
     - 148
     - 70
     - 11

Two ideas did not stay. Metal1 in the channels (with the strip's Metal1 reserved
whole) took 20 to 30% off the overflow of the same placements, but the causes above
took far more, and Metal1 carries the cells' pins. More congestion iterations moved
overflow from the channels onto the partitions (1,253 at three iterations became
4,549 at 30 on one placement), because global routing costs a wire over a partition
like any other overflow. Removing the supply via stacks in the horizontal channel
changed the overflow by less than 5%.

Demand across the centre
------------------------

Counted on the clock-tree databases before and after the pins were split:

.. list-table::
   :header-rows: 1

   * - cut
     - all pins on the north edge
     - pins on both edges
   * - horizontal channel, from the mouth to 100 um short of the crossing
     - 60 to 91
     - 59 to 61
   * - horizontal channel, through the crossing
     - 120
     - not a cut of the channel any more
   * - horizontal channel, 90 um east of the crossing
     - 110
     - 82 to 83
   * - vertical channel, 50 um south and north of the crossing
     - not counted
     - 81 and 74

Flow run
--------

``make top-final`` on commit 45e2d98 with the changes listed here (four threads). The
flow's own global-route step ends with incremental routes after repair and power
recovery, and an incremental route stops on any overflow (GRT-0116, GRT-0232) even when
the first route was allowed some. The top therefore runs its own step
(``flow/rast_top/global_route.tcl``): one global route of 30 congestion iterations,
allowed to finish with overflow, and no repair after it. Timing rests on the repair
after the clock tree, which left a worst setup slack of +0.31 ns on placement
parasitics. The clock nets carry no non-default rule, since global routing dropped it
on the congested ones and started over each time (GRT-0273).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          193553         49643           25.65%             0 /  2 / 47
   Metal3          252268         62120           24.62%             2 /  0 / 31
   Metal4          235275         18402            7.82%             0 /  2 / 20
   Metal5          327907         15364            4.69%             1 /  0 /  5
   TopMetal1        38582          1169            3.03%             0 /  1 /  3
   Total          1047585        146698           14.00%             3 /  5 / 106

The 106 units of overflow lie in 89 gcells, none more than two tracks over: 17 in the
vertical channel beside the crossing, 4 in the crossing, 11 in the horizontal channel,
15 in the strip along its west edge (the video pins run round the FIFO in the 15 um
margin) and at the channel mouth, and 59 where a wire was drawn over a partition next
to a channel. Our practice is to start detailed routing only without overflow. This run started it
with this much overflow left, because what is left is local and no further placement
run fitted in this pass. It is listed as an open item.

The overflow map at the array centre, about 160 um round the crossing, from this run's
congestion report with ``scripts/congestion_map.py``. The crossing covers the 12th and
13th characters of the rows marked 1345.9 and 1360.3, and each character is the
overflow of a 14.4 um square:

.. code-block:: text

   overflow in 89 gcell edges, 106 in all, 79 inside the window
   window x 2237.6 to 2582.6 um, y 1201.9 to 1521.8 um, 14.4 um a character, north up
     1504.3 .......................
     1489.9 .......................
     1475.5 .......................
     1461.1 .......................
     1446.7 .......................
     1432.3 .......................
     1417.9 .......................
     1403.5 .......................
     1389.1 ..........5.2221.......
     1374.7 ..........7451.2.......
     1360.3 ..........3222.1.......
     1345.9 ............1..........
     1331.5 .........324614........
     1317.1 ...........2323........
     1302.7 ............223........
     1288.3 .......................
     1273.9 .......................
     1259.5 .......................
     1245.1 .......................
     1230.7 .......................
     1216.3 .......................
     1201.9 .......................

All of the centre's overflow lies within about 60 um of the crossing, in the
vertical channel and the crossing itself. The same map of the first experiment in the
table above held 3,584 units of overflow in a window of 460 x 480 um round the centre.

Detailed routing (``5_2_route`` 1bb8b2fd, 128 minutes on four threads) cleared the
overflow and ended with no violation. Its antenna check then found 83 nets and, after
their repair and a new route, 8 more, and each repair took the router back through
stubborn tiles for about half an hour. It ended with no router violation and no
antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report then stopped on the supply grid (PSM-0069, VDD unconnected at
the four partitions), because the top's TopMetal1 straps, moved a quarter pitch off the
partitions' own, left no strap under the bridges. The GDS of this pass was written with
the report's IR analysis turned off (``make top-final PWR_NETS_VOLTAGES=
GND_NETS_VOLTAGES=``), so the grid fault is in it and sign-off sees it. The grid now has
a second set of straps on the partitions' positions (commit b65b795), checked at the
floorplan, but the top has not been routed again with it.

Second pass: grid joints, TopMetal1 and repair after global routing
-------------------------------------------------------------------

These runs were made on the kit's own cell set, with the FIFO's row halo of 2.4 um,
on the partition views of the first pass (``5_2_route`` 20f162d4), four threads each.
The RTL is that of the first pass.

- **Second strap set.** The grid fix of the first pass laid a second set of TopMetal1
  straps on the partitions' positions. Global routing on it (run ``build/top``,
  floorplan to global route again) gave 559 units of overflow where the same placement
  had given 106, and the routing resources fell by 12,237 on Metal2 and 14,467 on Metal4.
  Those straps cross the vertical channel, and their via stacks down to the Metal1 rails
  take vertical tracks all along it. The second set is gone. Each bridge across the
  horizontal channel is now joined to the nearest top strap of its net by a TopMetal1
  jumper across the channel's middle (``flow/rast_top/partition_straps.tcl``), 110
  jumpers, each with the top strap's via stack down to the channel's rails within 20 um.
  The resources are back to the first pass's (Metal2 193,553).
- **TopMetal1 over the partitions.** The partition's abstract closed TopMetal1 over the
  whole partition. Global routing had counted it open all along (TopMetal1 resources
  57,078 before reduction with the obstruction and without it), so only the detailed
  router saw the difference. Dropping the obstruction changed neither the resources nor
  the overflow, and global routing uses TopMetal1 little (1,234 of 38,387). Detailed
  routing of ``build/topz2`` with TopMetal1 open then cleared every violation but 51
  shorts, all on TopMetal1 over the partitions near the crossing, between signal wires
  and the partitions' straps. Metal2 to Metal5 are closed there, so the router carried
  wires that global routing had left over a partition on TopMetal1, and every such wire
  that turns east or west crosses a strap. The violations stood at 51 to 53 from the
  40th to the 62nd iteration, and the run was stopped. The top now keeps a TopMetal1
  blockage over each partition (``flow/rast_top/pdn.tcl``), which also keeps the top's
  straps off them, while the partition's abstract shows TopMetal1 as it is, open between
  its straps. With the blockage, global routing is unchanged (TopMetal1 resources
  38,200, overflow 979, run ``build/topz3``).
- **Repair after global routing.** The project's step now runs the flow's repair of
  slew, load and fanout and of setup and hold on the routed parasitics, and routes the
  changed nets incrementally with ``-allow_congestion``, which the flow does not pass to
  its incremental routes. On run ``build/topz2`` it inserted 20 buffers for 5 slew, 1
  fanout and 16 load misses, and setup went from -0.148 to +0.357 ns (against the 0.1 ns
  margin) with 12 hold buffers. The report then lists no slew, load or fanout violator.

.. list-table:: Global route after 30 iterations
   :header-rows: 1

   * - run
     - change
     - Metal2 resources
     - total overflow
   * - first pass (``5_2_route`` 1bb8b2fd)
     - reference
     - 193,553
     - 106
   * - ``build/top``, 5_1_grt of 18:50
     - second strap set
     - 181,316
     - 559
   * - ``build/topx``
     - kit's cells, row halo, TopMetal1 open, improve_placement off
     - 181,316
     - 1,126
   * - ``build/topz``
     - jumpers in place of the second set, improve_placement on
     - 193,553
     - 979

The overflow of ``build/topx`` and ``build/topz`` lies in a window of about 430 x 360 um
round the crossing, one to seven tracks over in each gcell, both over the partitions
next to the channels and in them. Over the 30 iterations it swings between 904 and
1,604 (reports ``congestion-5`` to ``congestion-30`` of ``build/topz``) and does not
settle. Global routing without ``-allow_congestion`` therefore still stops, and the
flow keeps the flag (listed in ``signoff/pending``).

``improve_placement`` no longer crashes on the cut rows (run ``build/topy``, placement
with it on), so ``ENABLE_DPO = 0`` is gone.

Global placement
~~~~~~~~~~~~~~~~

Global placement of the top reaches an overflow of about 0.2, then the wirelength rises
by 20 to 40% within 20 iterations and the placer reverts to its best snapshot. Each
variant below was run on the same ``3_2_place_iop`` database and diverged at the same
point:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reverted at overflow
   * - ``build/topx``
     - flow's settings
     - 0.200
   * - ``build/topgpA``
     - routability mode off
     - 0.186
   * - ``build/topgpB``
     - routability off, timing-driven resizing kept virtual
     - 0.205
   * - ``build/topgpC``
     - routability off, ``test_mode`` and ``scan_en`` out of the placement's timing
     - 0.204
   * - ``build/topgpE``
     - routability and timing-driven modes off
     - 0.221
   * - ``build/topgpG``
     - timing-driven reweighting only above an overflow of 0.49
     - 0.244
   * - ``build/topgpH``
     - the FIFO's 266 tie cells fixed beside their pins
     - 0.207

The routability mode's estimate counts 47 to 54% of all tiles overflowed, which is
the partitions' area, so its inflation (2.4% of the cell area) follows the partitions
rather than the channels. It is left on, because every global route above was made
with it.
The unbuffered test controls take every timing weight before repair (``test_mode``
misses by 93 ns through 1,486 pins), but leaving them out changed nothing. After the
placement without either mode (``build/topgpE``), 2.9% of the cell area lies over the
partitions, where there are no rows: 256 of the FIFO's tie cells, readout and span
registers drawn to partition pins, and port buffers at the die's north edge. The
channels near the crossing are at 0.16 and 0.34 of their row area, and the strip at
0.23. We have not found the cause. The detailed placer legalizes the snapshot and
``place_ties.tcl`` puts the ties back, so the divergence is listed as open and not
masked.

Top with clock gating
---------------------

``build/top`` was built from a clean start on the clock-gating RTL and the first gating
partition's views (partition ``6_final.odb`` sha256 ``25e3cec2cd28``), with the flow of
commit faf4f70 and detailed routing on eight threads. The design's own logic grew by about
870 cells (the handshakes' change comparators), and global-route demand rose from
152,885 to 190,362.

.. code-block:: text

   Total          1046697        190362           18.19%             9 /  8 / 780

The repair after global routing ran. Detailed routing ended its 64 iterations after
4,735 s with 22 shorts on Metal3 to Metal5, and the antenna check then found 152
violations. Their repair started a second routing round, which stood at 78 violations
when this record was written; it was not waited for. The top has not been through
sign-off on this build, and its partition views are older than the partition now in the
flow, so it is to be rebuilt.

A variant with the routability mode of global placement off (``build/top-e2``) gave
6,797 units of overflow, so the mode stays on.

Clock and reset pins out of global placement
--------------------------------------------

Both runs below were built from a clean start on the views of the signed-off clock-gating
partition (commit 1b655e8), at eight threads on cores 0 to 7, and read at global routing.

- ``build/top``, flow of commit 83b59f4: 4,371 units of overflow after global routing
  (Metal3 3,180). The same flow had given 780 at four threads on older partition views
  (the record above), so the overflow of this design moves by a factor of five with the
  thread count and the views, and one run says little about a setting.
- Reading that placement, the readout registers, whose data runs between the partitions'
  east-edge pins at the vertical channel and the display pins at the die's east edge, sat
  at the strip's south-east corner, and their data crossed the horizontal channel twice.
  Global placement weighs a net by its extreme pins whatever its fanout: the core reset
  (1,493 sinks, nearly all in the strip) and the gated clocks drew every register on them
  towards the strip.
- ``build/topA``, flow of commit 401b091: the clock, reset and set pins of nets above 32
  sinks are off their nets during global placement (``flow/rast_top/gp_detach.tcl``, 4,506
  pins off 13 nets) and back before the scan chains are stitched. Global placement's
  wirelength fell from 1,150M to 796M, and the nets that must cross a cut of the
  horizontal channel between x 500 and 2,300 um from 92 to 116 to 62 to 70 per cut, against
  about 118 tracks (59 on Metal3 and 59 on Metal5 in the channel's 24.78 um).

.. code-block:: text

   build/topA, 5_1_grt.log, final congestion report
   Metal2   overflow 651
   Metal3   overflow 776
   Metal4   overflow 102
   Metal5   overflow  25
   TopMetal1 overflow  5
   Total    overflow 1,559

  1,461 of the 1,544 overflowed gcell edges lie over the partitions, up to 160 um into
  them and within 200 um of the crossing. The repair after global routing then met setup
  (worst slack from -1.768 ns, a recovery path of the core reset, to +0.128 ns) with 23
  slew and 35 hold buffers, and hold after the clock tree was +0.101 ns, where
  ``build/top`` had left -1.114 ns unrepaired at the readout's scan path.
- Global placement of ``build/topA`` still reverts to its best snapshot at an overflow of
  about 0.19, so detaching the high-fanout pins is not what makes it diverge.

The nets with most overflow in ``build/topA`` are the readout's gated clock tree (about 49
buffers for 115 sinks), the readout data to the east edge, the partitions' read address,
the reset fan-out buffers and the scan connections from the test pins at the strip's
north to the partitions' east edge, and the 227 boundary diodes in the vertical channel.
The readout's clock gate was moved to its region's tap in the crossing and legalized
about 900 um east (x 3,279 um), and its tree ran back along the horizontal channel
through the crossing. A change that leaves a channel gate where placement put it is
written but had not been run to global routing when this record was written.

Metal1 as a routing layer of the top was tried again on this placement: global routing
alone on ``build/topA``'s clock-tree database gave 1,363 (``build/topB3``), and a full build
at seven threads 1,700 (``build/topB2``), with a setup miss of -2.095 ns at the readout's
clock gate after the tree. It did not stay; the plan gives the top Metal2 to TopMetal1.

Demand through the crossing
---------------------------

Runs on the clock-tree input of the top built by ``make signoff`` at commit 52191c3
(``3_place.odb`` of that build, copied), the clock tree and global routing run again with
the change named, four threads unless given. Demand is counted from pin positions on the
global-route database: a net counts at a face of the crossing when it has pins in the arm
behind that face and in another arm (the strip counts as the west arm; boundary diodes are
left out). The script is a scratch script of the analysis, not in the repository.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - west
     - east
     - north
     - south
     - overflow
   * - ``make signoff`` top (eight threads)
     - the committed flow
     - 98
     - 122
     - 116
     - 101
     - 1,559
   * - ``build/topB0``
     - the same, four threads
     - 98
     - 122
     - 116
     - 101
     - 1,559
   * - ``build/topE`` (three threads)
     - a channel gate stays where placement put it
     - not counted
     - not counted
     - not counted
     - not counted
     - 1,709
   * - ``build/topE`` (second run)
     - channel registers split by arm (west, east, north, south) instead of by side of the
       crossing, and each channel gate's registers by arm below a buffer at the arm's tap
     - 110
     - 109
     - 107
     - 96
     - 2,171

``build/topB0`` gives the same overflow as the eight-thread build, so the clock tree and
global routing repeat across thread counts on one placement. The arm split took the
readout's gated clock from 371 overflowed gcell edges to about 130, and the faces' clock
nets from 10 to 20 each to a few, but the total rose, and the part address (87 to 374) and
unnamed nets took the freed room and more. Within one run the overflow swings with the
iterations: the reports after 5, 10, 15, 20, 25 and 30 iterations of the committed build
hold 1,457, 1,461, 982, 968, 1,906 and 1,558 overflowed edges. At about 100 to 120 nets a
face against about 104 (Metal2 and Metal4) and 118 (Metal3 and Metal5) tracks, the
demand sits at the capacity, so the outcome of a small change is not readable from one
run, and a fix has to take a quarter or more off the faces. The plan counted about 80
nets at the centre.

Of the nets through a face, the functional ones dominate: the north and south readout
data, both into the east arm where the merge and ``disp_data`` registers sit (64 nets at
the east face, where a merge inside the crossing would leave 32), the span bus to the east
pair (26 at each of the west and east faces), the part address, clocks (10 to 20), resets
(4 to 10) and glue logic (12 to 16). Scan connections that cross a face only for the next
flop's ``SCD`` are 2 to 5 a face.

A placement that keeps the centre's logic out of the west arm (soft blockage up to the
crossing, the east window widened from 100 to 250 um, ``build/topP1``) did not converge:
global placement went through more than 13 routability rounds and stood at an overflow of
0.69 with a wirelength of 5e7 um at iteration 5,630, and was stopped.

Global placement's divergence in the committed build comes right after its second
timing-driven round: at an overflow of 0.194 the resizer removed 918 buffers and inserted
890, and ten iterations later the wirelength rose by 112% (``3_3_place_gp.log``,
``GPL-0323``). Runs with the timing-driven mode off diverged as well (table above), so this
is one trigger and not the whole cause.

The same divergence without either mode: global placement alone on the committed build's
``3_2_place_iop`` with ``GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0`` (``build/gpOff``)
reached an overflow of 0.207 at iteration 360, then the wirelength rose by 25% and 90% in
the next 20 iterations (``GPL-0324``) and the placer reverted to iteration 359 at 0.220.
Stopped at a target overflow of 0.22 instead (``build/gpOff22``, iteration 359), the
placement holds 93.0% of the movable area in the strip, 3.8% in the channels, 0.8% over
the FIFO macro (the 256 tie cells of its inputs, drawn onto the pins they tie) and 2.2%
over the partitions: port buffers of the display pins at the east end of the horizontal
channel (36 input and 12 output buffers at x 4,327 um), glue logic at the strip's east edge
next to the channel mouth, and readout registers at the crossing. Those cells cannot leave
their macros' area without lengthening their nets, and the density penalty, which grows
every iteration, then throws the placement apart. This is a reading of the placement
before the divergence, not a proof; the runs with the FIFO's ties fixed beside their pins
diverged as well (table above).

What makes global placement diverge
-----------------------------------

Global placement alone on the committed build's ``3_2_place_iop``, routability and timing
modes off, each variant one run (``make do-3_3_place_gp`` with the settings given):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``build/gpOff``
     - none
     - diverged at 0.207 (iteration 360), reverted to 0.220
   * - ``build/gpOffNB``
     - no port buffers (``DONT_BUFFER_PORTS=1``)
     - diverged at 0.186
   * - ``build/gpOffD70``
     - target density 0.70 instead of 0.55
     - diverged, reverted to 0.216
   * - ``build/gpOffNoBlk``
     - no channel blockages
     - diverged, reverted to 0.218
   * - ``build/gpOffPhi``
     - ``MAX_PLACE_STEP_COEF=1.02`` (the flow's 1.05)
     - converged: overflow 0.0998 at iteration 1,167, wirelength 698.7M against 770M at
       the reverted snapshot of ``build/gpOff``

The divergence goes with how fast the density penalty grows. The penalty rises by up to
the step coefficient each iteration; at 1.05 it outruns the placement once about a fifth
of the area is still in overflowed bins, whatever the density target, the blockages or
the port buffers, and at 1.02 the placement keeps up to the target overflow of 0.1.

With the routability and timing-driven modes on as in the flow (``build/topPhi``,
``MAX_PLACE_STEP_COEF=1.02``), global placement converged too: overflow 0.0998 at
iteration 2,805 in 110 s, wirelength 757.9M against 796M. Its timing after the clock tree
was worse, though: setup -1.324 ns at the readout's clock gate (``GATE``) with 1,104
endpoints missing after repair, where the committed build had +0.077 ns, and global
routing gave 1,764 units of overflow. The setting is not in the flow yet, because the
readout gate's enable path has to be placed for it first; the run was stopped during the
repair after global routing.

Top of record: make signoff build
---------------------------------

The top of the ``make signoff`` clone (flow of commit 52191c3, eight threads on cores 0 to
7, views of the signed-off partition) reached global routing with 1,559 units of overflow
(section above). Its first detailed route ran the flow's 64 iterations' schedule and stood
at 509 violations after 40 and 457 after 52, where the iterations had grown to 6 to 20
minutes each; it was stopped. With the limit of 40 iterations and one antenna round
(commit f2b202c) the route was run again on the same global route: 509 violations after
the 40th iteration, then the antenna repair inserted 234 diodes, and the second detailed
route, which started again at 5,610 violations, ended its 40 iterations at 1,088
(``5_2_route.log``, 2 h 3 min in all):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1088.
   [INFO ANT-0002] Found 10 net violations.

Of the 1,088 (``5_route_drc.rpt``), 1,002 are shorts, 80 metal spacing and 6 cut
violations, on Metal5 (430), TopMetal1 (177), Metal4 (174), Metal3 (158), Metal2 (143) and
TopVia1 (6); 1,082 lie within 300 um of the array centre and 6 in the strip. After the
first 40 iterations, 506 of the 509 lay there, 237 of them on Metal5 and 128 on
TopMetal1: wires that global routing left over the partitions, where the partitions own
Metal2 to Metal5 and the top closes TopMetal1, have no legal place. The antenna round
doubled the count, so one round costs more than it saves while the centre is over
capacity. The flow went on to ``6_final`` with these violations for sign-off to judge.

Capacity of the channels
------------------------

Global routing's capacities were read from the congestion reports, which give each overflowed
gcell edge's capacity, on the clock-tree database of the ``make signoff`` build (``build/topB0``).
Gcells are 7.2 um square. Across the horizontal channel (24.78 um, four gcell rows, two of them
partial) global routing counted 13 to 16, 31 to 32, 33 to 34 and 14 east-west tracks: 92 to 96,
where Metal3 and Metal5 hold 118. Across the vertical channel (24.96 um) it counted 20, 30, 24 and
10 north-south tracks: 84, where Metal2 and Metal4 hold 104. The full gcell without a strap has
its 30 to 34; the vertical channel loses 10 and 6 in the gcells of its two TopMetal1 straps, whose
via stacks down to every rail take Metal2 to Metal5 along their width, and the partial gcells at
the channels' edges lose up to half of theirs. Against that, 94 to 122 nets cross each face of the
crossing (section above), so the faces were over capacity before any detour.

Runs of global routing alone (``flow/rast_top/global_route.tcl`` up to its first route, 30
iterations, four threads) on that database, each with one change:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - Metal3 resources
     - overflow after 15 / 20 / 30 iterations
   * - ``build/g0``
     - none
     - 252,102
     - 982 / 968 / 1,559 (as the build)
   * - ``build/g1``
     - gcell grid origin moved 3.06 um north, onto the channel's south edge
     - 252,102
     - the same to the unit: the origin had no effect
   * - ``build/gC0``
     - via stacks of both channels thinned, Metal2 bars under the straps (a first form of ``channel_grid.tcl``; global routing only, the bars' blockages left out)
     - 253,170 (Metal4 +3,186)
     - 1,188 / 1,146 / 2,036
   * - ``build/gM0``
     - Metal1 a routing layer in the channels (70% of its tracks), the strip's reserved
     - 252,102 (Metal1 29,308)
     - 885 / 862 / 1,401 (Metal3 776 to 269, Metal2 604)

The via stacks took fewer resources than their pads suggest, so thinning them gave little. Metal1
took two thirds off Metal3's overflow; what is left is on Metal2, north-south, in and beside the
vertical channel. Of the 862 overflowed edges after 20 iterations of ``build/gM0``, 269 are one
net, ``net3222``: ``test_mode`` from the strip's north edge to the core reset's synchronizer, which
global placement had put beside ``rst_core_n`` at the vertical channel's north end, and which global
routing drew straight over the north-west partition.

Third pass: the crossing brought under capacity
-----------------------------------------------

Each run below started from the synthesis of the ``make signoff`` build of commit 52191c3 (or
from its placement where the table says so), four threads unless given, the partition views of
the signed-off partition, and was read at the first global route (30 iterations, overflow after
the last). The face counts are of nets with pins in two arms, counted on the clock-tree database
with the same scratch script as the table above, here tracing each net back through buffers to
its source.

.. list-table::
   :header-rows: 1

   * - run
     - change against the committed flow of commit 52191c3
     - faces W / E / N / S
     - overflow
   * - ``build/topB0``
     - none (the ``make signoff`` top)
     - 94 / 119 / 106 / 94
     - 1,559
   * - ``build/armA``
     - clock tree split by arm, scan enable and core reset split by arm, the readout's pair
       merges clamped into their arms and the pairs' OR moved into the crossing (placement of
       the committed build)
     - 95 / 104 / 90 / 93
     - 2,850
   * - ``build/F2``
     - as ``armA``, with Metal1, the channels' via stacks thinned and two Metal2 supply bars
       along the vertical channel, step coefficient 1.02, from synthesis
     - 136 / 120 / 90 / 96
     - 2,378
   * - ``build/F5``
     - as ``F2``, the pair merges placed bit by bit at their pins, waypoints at the mouth
     - 154 / 118 / 89 / 163
     - 4,828
   * - ``build/X1``
     - Metal1, horizontal channel's stacks thinned, core reset synchronizer at the crossing,
       step coefficient 1.05
     - not counted
     - global placement reverted at a wirelength of 3.2e9 um and legalization failed
       (DPL-0036)
   * - ``build/X2``
     - as ``X1``, step coefficient 1.02
     - not counted
     - 977
   * - ``build/X5``
     - as ``X2``, clock tree split by arm
     - not counted
     - 814
   * - ``build/X4``
     - as ``X5``, scan enable and core reset split by arm
     - 87 / 75 / 61 / 57
     - 346, of which 269 on one net
   * - ``build/X6``
     - as ``X4``, with the readout placement of ``F5``
     - not counted
     - 1,720 after 20 iterations, stopped
   * - ``build/X7`` (eight threads)
     - as ``X4``, with waypoints at the mouth: the committed flow of commit 41b9334
     - 90 / 78 / 60 / 56
     - 106

What took the overflow down, and why:

- **Metal1 in the channels.** The requirements let the top route Metal1 to Metal5 and TopMetal1.
  In the channels Metal1 adds east-west tracks at 70% of its capacity; the strip keeps its
  Metal1 whole for the cells (``route_adjust.tcl``).
- **The horizontal channel's supply stacks** keep only their Metal1 to Metal2 via on the inner
  rails; a Metal2 bar under every fourth strap of a net joins those rails to the stack on the
  rail nearest the channel's edge (``channel_grid.tcl``). Global routing counted 1,068 more
  Metal3 tracks with it. The same change along the vertical channel, with two Metal2 bars at
  the rows' west end (``build/F2`` to ``F6``), left the rows exactly one flip-flop wide (18.24 um),
  and the legalizer then pushed the readout's registers out of the vertical arms into the west
  arm (west face 136 to 160); it was dropped.
- **Clock tree by arm.** The channel's registers and the readout's gated tree get one branch for
  each arm of the crossing, tapped at that arm's face (``clock_tree.tcl``). The readout's gated
  clock had crossed the faces 47 times; the gate, moved to its tap, had been legalized 900 um
  east along the channel, since the tap's rows were full of the tap's own buffers, and now sits
  15 um beyond it.
- **High-fanout nets by arm.** The scan enable crossed the faces 32 times and the core reset's
  fan-out about 20, because the resizer clusters their loads by distance alone. Each net above
  16 loads now gets one buffer per arm it reaches, at that arm's face (``arm_split.tcl``).
- **Waypoints at the mouth.** The resizer buffers a net along the straight line between its
  pins, and for a net between the strip's north or south part and the vertical channel that line
  lies over a partition; the legalizer put the buffers on the nearest rows, at the vertical
  channel's far end, and global routing then drew the wire between the strip and that end
  straight over the partition (``net2922``, partition 3's ``scan_out[6]`` to its port: 269
  overflowed gcell edges in ``build/X4``). Such nets now get a buffer in the strip at the
  channel's mouth. Waypoints on every net between the strip and the channels (198 buffers,
  ``build/F3``) crowded the FIFO's band at the mouth; only nets to the crossing and the arms
  beyond it get one (23 in ``build/X7``).
- **Core reset synchronizer.** Global placement put it beside ``rst_core_n`` at the vertical
  channel's north end, and global routing drew its ``test_mode`` input from the strip straight
  over the partition (``net3222``, 269 edges in ``build/gM0``). It now sits at the north arm's end
  beside the crossing (``reset_place.tcl``).
- **Global placement's step coefficient** at 1.02, at which it converges (section above). With
  Metal1 and the new blockages the flow's 1.05 no longer reverted to a usable snapshot.

Two ideas made it worse and are not in the flow: placing the readout's pair merges and the
pairs' OR by script (``armA``, ``F5``, ``X6``), since the legalizer moved what did not fit, and
moving the gcell grid's origin onto the channel's edge, which changed nothing.

``build/X7``, final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           29001          4167           14.37%             2 /  0 /  9
   Metal2          193231         46744           24.19%             0 /  2 / 56
   Metal3          252935         65373           25.85%             3 /  0 /  8
   Metal4          237422         20962            8.83%             0 /  2 / 18
   Metal5          327599         20655            6.30%             3 /  0 /  8
   TopMetal1        38200          2094            5.48%             0 /  1 /  7
   Total          1078388        159995           14.84%             8 /  5 / 106

Overflow after 5, 10, 15, 20, 25 and 30 iterations: 647, 53, 65, 132, 73 and 103 edges. Of the
137 units in the report, 67 lie in the north arm within 110 um of the crossing, one to five
tracks a gcell, and most of the rest along the strip's west margin, where the video pins run
round the FIFO.

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``build/X7`` the repair after global routing stood at -1.742 ns for 670 iterations, at the
clock gate of the performance counters (``u_perf_counters.u_counter_gate``). Two causes:

- The flow leaves ``scan_en`` and ``test_mode`` free, so that their trees get buffered and the
  shift paths get hold repair, and times them from every clock's edge. ``test_mode`` reaches
  the clock gates' enables through the core reset's bypass: from the strip's north edge to the
  synchronizer at the crossing and back into the strip, about 6,000 um of wire, against one
  period. Sign-off holds both controls by case analysis in each of its modes, so such a path is
  never timed there.
- The kit's platform lets the repair swap only cells of the same footprint. The last gate of
  each strip clock gate's enable, a 1x NAND pulled to the channel's mouth by the core reset on
  one of its inputs, drove 500 to 800 um of wire to its gate with 1.7 to 2.3 ns of slew.

The project's global-route step now leaves the test controls' setup out (``set_false_path
-setup -from`` both ports, in that step only, so that the stages before it stay as they were)
and lets the repair take any size. On the same clock-tree database (``build/X12``):

.. code-block:: text

   repair_timing, setup:  final  WNS   0.101 ns
   repair_timing, hold:   final  WNS   0.103 ns
   Took 23 seconds: repair_timing -setup_margin 0.1 -hold_margin 0.1 -repair_tns 100 -verbose

Taking every load of the reset nets off global placement instead (``build/X9``, 13 more pins
than the clock and reset pins) met setup at global routing too (+0.05 ns), but global routing
then gave 1,043: the placement near the crossing moved, the faces took 93, 105, 89 and 89 nets,
and the change was dropped. The overflow of this design still moves by a factor of ten with a
small change upstream of global routing (106 in ``build/X7``, 811 in ``build/X10`` at four threads
with that change and free sizing), so the flow holds the stages before global routing as they
are in ``build/X7``.

Top of the make signoff run at commit 41b9334
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean clone at commit 41b9334 (build folder empty, started 13:27) built the
partition again byte for byte (``6_final.odb`` sha256 e8b03e955bdb) and gave SIGNOFF PASS for
``rast_partition`` and ``rast_partition-eco``. Its top reproduced ``build/X7`` to the unit (global
route overflow 106, repair stuck at -1.742 ns), so the top's branch was stopped at the start of
detailed routing, the clone was brought to commit a20fc45 (the repair change above) and
``make top-final`` continued from global routing:

.. code-block:: text

   global route: overflow 106
   repair after global routing: setup WNS +0.118 ns, hold WNS +0.101 ns (report: worst slack +0.11, tns 0.00)
   detailed route: 10,745 violations after the first iteration, 0 after the 15th
   Took 582 seconds: detailed_route ... -droute_end_iter 40
   antenna check: 114 violations, 225 diodes inserted, second detailed route started at 3,143

The flow's final report then stopped on the supply grid (PSM-0069, VDD): 228 cells at the west
end of the vertical channel's rows unconnected and 669 Metal5 pads floating. Both came from
``channel_grid.tcl``: its band test rounded each via's centre to 0.1 um, so the vertical channel's
own rail on the horizontal channel's south edge counted as the outermost rail of the crossing's VDD
strap, which then lost its stacks on all three channel rails; and the pads of the thinned stacks
were left behind. Commit 26fcf77 fixes both; ``check_power_grid`` then finds both nets connected
on the placed top of commit 52191c3 with the change applied. The top was built again from its
synthesis on the same clone at that commit.

Metal1 in the repair's estimates (development build, not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's layer RC gives Metal1 a capacitance of 1e-10 pF/um (its correlation fit came out
negative), and the top now routes Metal1 in its channels (34 mm of it in the top of 186a71c). A
build on that top's clock-tree database (``/var/cache/rast-x14``, four threads) gave Metal1
Metal2's capacitance per unit length in the global-route step: the repair there then saw +0.290 ns
(against +0.403 ns), detailed routing ended with no violation and the antenna rounds with no net
left, and ``signoff run --only slack,electrical,clocks,antenna,routing`` on it gave setup
-1.474 ns on the same path as before (``u_decay_sequencer.busy_centre[0]`` to ``raised[0]``, 6
endpoints), hold -0.088 ns, port skew 1.660 ns, routing and antenna clean. The miss grew, so the
Metal1 capacitance of the estimates is not what separates the repair's view of these paths from
sign-off's; the change is not in the flow. The path's drivers (a flip-flop, ``inv_1``, ``nor3_1``)
stay 1x on wires of about 2,000 um, which the repair after global routing did not resize.

That change alone is not in the flow; Metal1 at Metal2's capacitance entered the global-route
step later together with the long-wire buffering below, which is what closed the path.

The setup miss, the clock misses and the port skew of the top of 186a71c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What was read (the top of commit 186a71c, ``/var/cache/rast-rel2``; OpenROAD sessions on its
databases with sign-off's slow-corner SPEF read back):

- The setup miss (-0.748 ns, ``u_decay_sequencer.busy_centre[0]`` to ``raised[0]``) runs
  through a flip-flop, an ``inv_1``, an ``nor4_1``, an ``inv_1``, a ``nor3_1`` and an
  ``o21ai_1``. The ``inv_1`` at x 911 um drives 1,395 um of wire to the strip (x 147), 407 um of
  it on Metal1, and the ``nor3_1`` 716 um. Placement did not change between the global-route
  step and the final database. With the global-route step's own estimate the same path met with
  1.686 ns; the ``inv_1``'s load read 99 fF there against 208 fF from the kit's extraction, the
  ``nor3_1``'s 83 against 147. Metal1 counts nothing in the estimate (1e-10 pF/um), and with
  1x drivers every femtofarad missed shows up as delay.
- The clock slew of 378 ps at the typical corner is at ``busy_centre[0]``, which the tree builder
  hung 1,400 um from its leaf buffer (a ``wire`` repeater near the crossing). The tree builder put
  each arm's root at the centroid of the arm's registers and formed leaves from registers far
  apart along the 25 um wide channel.
- The port skew (1.629 ns): the display port registers (``disp_data``, ``address_east``,
  ``disp_ready``, ``disp_valid``, ``request_east``; 49 registers with a path of at most 8 cells to
  or from an east-edge port) sat from x 2,199 to 4,307 um, three of them west of the crossing.
  The gated readout registers took their clock at 4.25 to 4.64 ns, the free ones at 2.71: the
  readout gate was fed from ahead of the east arm's last delay buffer, and its ``slgcp_1`` drove
  the buffers of all four arms (170 fF, 0.9 ns, 1.07 ns of slew), and the east arm's gated tree
  ran from a root at the east edge back to registers beside the crossing.
- The fanout miss: ``clkbuf_0_fabric_clock`` drove its 16 next-level buffers directly.

Changes (commit cf0440c and the one after it):

- ``clock_tree.tcl``: every arm net whose registers lie further than 300 um
  (``RAST_CLOCK_SEGMENT``) from its tap is cut into 300 um segments along the arm; each segment's
  registers get a ``buf_16`` at their centroid, fed by a spine of ``buf_16`` along the arm, and the
  tree builder builds below each segment's buffer. A channel gate is fed from behind its arm's
  first delay cell and drives one ``buf_16`` beside it. The east edge's port registers further
  than 1,000 um from the edge (``RAST_PORT_REGISTER_REACH``) move to that reach at their port's
  height and are legalized before the tree.
- ``post_cts.tcl`` (top only): a check that every register and clock gate has a clock net
  (``clock_pins.tcl``); clock nets over the fanout of 8 are split; port registers whose clock
  arrives more than 0.35 ns before the port registers' mean get ``dlygate4sd3_1`` cells on their
  clock pin (``port_clock.tcl``).
- ``global_route.tcl``: registers further than 150 um from their leaf buffer move to the
  nearest leaf buffer of the same tree and level with room under the fanout limit
  (``clock_leaves.tcl``; done in the tree's hook, the edits left the estimator inconsistent,
  EST-0104); Metal1 at Metal2's capacitance in the step's estimates, and
  ``repair_design -max_wire_length 500``.
- ``route_cleanup.tcl`` (after the detailed route): the nets of the last violation report are
  routed again, globally and in detail, up to three times.

Development builds, each from the placed top of the make signoff clone of commit 41b9334 (the
top of 186a71c), clock tree on:

.. code-block:: text

   dev1  spines, gate feeds, fanout split, wire length 500, Metal1 (8 threads)
         global route overflow 119 (333 gcells, 221 at the crossing: the readout's north and south data)
         repair after global routing: 714 buffers in 332 nets; setup WNS +0.454 ns with the 0.4 margin
         detailed route 12,284 -> 17 violations after 64 iterations; after the antenna round 31 to 51; stopped
   dev2  as dev1, all 48 port registers moved within 20 um of the edge: legalization in the tree step failed (DPL-0036)
   dev2  spread over 250 um from 40 um: global route 1,749 overflowed gcells at the east edge; stopped
   dev2  only the 10 port registers further than 1,000 um moved (6 threads)
         global route overflow 73; detailed route 11,488 -> 0 after 28 iterations, antenna round to 0
         signoff run --only (quick): setup +0.325 ns, hold +0.094 ns, electrical, antenna, routing,
         grid, placement, macros, parasitics, crossings pass; port skew 0.907 ns (3 of 51 registers:
         address_east[7], west of the crossing, not reached by the buffer-only search), clock slew
         201 ps at the typical corner on 8 pins (leaves far from their buffers); structure: 3 clock
         pins undriven, and the gate-level workload test failed on the netlist (disp_valid) --
         the tree builder had merged registers that the hook put on one spot and left 3 unclocked.
   dev3  port registers found through logic (49, within 8 cells of an east-edge port), the 10 further
         than 1,000 um moved and legalized; far leaf sinks moved (72)
         the first attempt stopped at EST-0104 (leaf moves in the tree's hook); moved to the
         global-route step
         global route overflow 179, 122 gcells at the crossing (the readout's north and south data and
         the partitions' read address, which the four port registers moved from west of the crossing
         now took through it); detailed route 11,819 -> 2 after 64 iterations, the antenna round's
         route slower; stopped
   dev4  as dev3, but only registers east of the crossing move (6); the four west of it get two, two,
         two and one delay cells on their clock (port_clock.tcl: 2.49 -> 3.69 ns against a mean of
         3.57 ns on the tree step's estimate)
         global route overflow 76; repair after global routing: setup +0.522 ns with the 0.4 margin
