Top floorplan and placement
===========================

These runs take the top from synthesis to detailed placement (``make top-place``,
four threads on pinned cores, fixed seeds). The latest run places the top around the
partition at a coalescing depth of 7, whose outline is 1,937.28 x 1,349.46 um. The
earlier runs, around the partition at depth 8, are kept further down for the faults
they found.

Timing figures are OpenSTA's on the placed database at the slow corner, with
placement parasitics, ideal clocks, the 5% derates, the uncertainty and the functional
SDC as sign-off reads it (test controls held by case analysis). Paths that cross a
partition pin are estimates, since they rest on the partition's abstract.

Partition views
---------------

The views come from ``flow/rast_top/partition_views.tcl`` (``make
top-partition-views``), run on a copy of the routed partition at depth 7
(``6_final.odb`` and its SPEF). Each corner has a session of its own, the partition SDC is read without
``set_driving_cell``, and the test controls are left free so that the scan arcs are
modelled. The routed database read without error, so the clock-tree database was not
needed. The top flow takes the views through ``PARTITION_VIEWS``, and the early run
below through ``-D partition=``.

The views give these clock-to-output figures for ``rd_data[0]`` at the smallest load:

.. list-table::
   :header-rows: 1

   * - corner
     - slow
     - typical
     - fast
   * - ``clk_core`` to ``rd_data[0]``
     - 3.71 ns
     - 2.37 ns
     - 1.65 ns

Outline
-------

``flow/rast_top/outline.tcl`` takes the partition size from the new abstract, and
``macros.tcl`` and ``pdn.tcl`` follow it:

.. code-block:: text

   outline: partition 1937.28 x 1349.46 um, die 4359.84 x 2723.70 um (1.601:1), strip 460.32 um, channels 24.96 and 24.78 um
   macros: u_stream.u_fifo.u_memory.u_macro R90 at (14.95, 1018.92) to (400.32, 1704.41)
   pdn: partition strap pitch 70.08 um, top pitch 23.36 um, width 2.20 um, first centred at 15.68 um
   pdn: Metal5 pitch 75.60 um, width 2.00 um, VDD at 1343.79 um and VSS at 1381.59 um beside the channel
   partition straps: 110 TopMetal1 bridges across the horizontal channel

.. list-table::
   :header-rows: 1

   * - item
     - depth 8 (``3_5_place_dp`` c64b4a78)
     - depth 7 (``3_5_place_dp`` fc7d7b94)
   * - partition
     - 1,957.92 x 1,364.58 um
     - 1,937.28 x 1,349.46 um
   * - die
     - 4,401.12 x 2,753.94 um (1.598:1), 12.12 mm2
     - 4,359.84 x 2,723.70 um (1.601:1), 11.87 mm2
   * - west strip, channels
     - 460.32 um, 24.96 and 24.78 um
     - 460.32 um, 24.96 and 24.78 um
   * - ``u_partition_1``, ``_2``, ``_3`` origins
     - (2443.20, 0), (460.32, 1389.36), (2443.20, 1389.36)
     - (2422.56, 0), (460.32, 1374.24), (2422.56, 1374.24)
   * - TopMetal1 pitch, partition and top
     - 73.44 and 24.48 um
     - 70.08 and 23.36 um
   * - Metal5 straps
     - none
     - 2.0 um, VDD every 75.60 um, VSS halfway
   * - utilization, floorplan and placed
     - 34.85% and 36.12%
     - 35.23% and 36.53%
   * - setup WNS, TNS
     - +1.10 ns, 0.00 ns
     - +1.16 ns, 0.00 ns
   * - hold, worst (repaired only after the tree)
     - -0.51 ns
     - -0.46 ns
   * - cells (buffers, ties)
     - 14,125 (1,829, 282)
     - 14,143 (1,847, 282)

The utilization script reads:

.. code-block:: text

   2_floorplan  cell_area_um2 234973.87  macro_area_um2 264167.28  placeable_area_um2 1416749.64  utilization_pct 35.23
   3_place      cell_area_um2 253371.89  macro_area_um2 264167.28  placeable_area_um2 1416749.64  utilization_pct 36.53

This is still the known miss against 52% (design review R9), and the row in
``signoff/pending`` carries the new figure.

Power grid
----------

The top's grid is now Metal1 rails, horizontal Metal5 straps and north-south TopMetal1
straps, with nothing on TopMetal2. Metal5 runs the same way as the rails, so its
straps are joined to TopMetal1 alone (``add_pdn_connect -layers {Metal5 TopMetal1}``)
and the rails keep their own stacks to TopMetal1. Each strap lies in the middle of a
row, clear of both rails, and the pair nearest the horizontal channel sits either side
of it, so the channel keeps its Metal5 tracks. The FIFO keeps its macro grid, which
joins its east-west Metal4 bars to the TopMetal1 straps above them.

pdngen stopped twice on the way, each time with PDN-0179:

- On the new outline, the grid without Metal5 failed as well. The 13.92 um margin west
  of the FIFO is narrower than the strap pitch, and the VDD strap that would serve it
  falls in the FIFO's halo:

  .. code-block:: text

     [WARNING PDN-0178] Remaining channel (0.0000, 1016.6000) - (13.9200, 1712.5600) on Metal1 for nets: VDD

  The margin carries only the video wires, so ``rows.tcl`` now removes the 183 rows
  left there.
- The first Metal5 straps were set 1 um low, because their offset was taken as the
  strap's edge, and pdngen takes it as the centre. They covered the VDD rails and
  blocked those rails' stacks, which left a channel between every two straps. Centred
  on the row middles, they pass.

pdngen also put the rails and the Metal5 straps into the supply pins where they reach
the die edge (272 Metal1 and 27 Metal5 shapes on VDD, and the Metal1 ones in the depth
8 run as well). The post-grid hook now rebuilds each pin from its 186 TopMetal1
shapes. A hundred and twenty-nine PDN-0110 warnings remain, where a strap overlaps the
last rail or a FIFO bar by less than a via. Their neighbours carry those rails.

On the placed database, ``check_power_grid`` and a count of the macro supply shapes
that the grid meets read:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   supply u_partition_0 VDD VDD: 56 of 84 pin shapes met by the grid
   supply u_partition_0 VSS VSS: 54 of 81 pin shapes met by the grid
   supply u_stream.u_fifo.u_memory.u_macro VDD! VDD: 40 of 40 pin shapes met by the grid
   supply u_stream.u_fifo.u_memory.u_macro VSS! VSS: 40 of 40 pin shapes met by the grid

The other three partitions read the same. A partition strap is a full-height shape and
two end pads. The strap and the pad at the channel are met by a bridge, and the pad on
the die edge is the chip's, so every one of the 28 VDD and 27 VSS straps of each
partition is reached.

Placed timing
-------------

The run has 2,254 scan flops and 2 clock gates, in chains 8 and 9 on ``clk_core``
(742 and 741 flops), 10 on ``clk_vid`` (236) and 11 on ``clk_fab`` (535). No slew,
capacitance or fanout limit is broken.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS
     - +1.16 ns
     - +4.33 ns
   * - setup TNS
     - 0.00 ns
     - 0.00 ns
   * - hold, worst
     - -0.46 ns (FIFO ``B_DIN[0]``)
     - -0.19 ns (FIFO ``B_DIN[0]``)

The worst setup paths are the FIFO's read data into its pin registers, as planned.
The macro's clock-to-output is 7.88 ns with the derate:

.. code-block:: text

   u_stream.u_fifo.u_read.pin_word[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)     9.049    7.893    1.156 (MET)
   u_stream.u_fifo.u_read.pin_word[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.050    7.890    1.160 (MET)
   u_stream.u_fifo.u_read.pin_word[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)     9.053    7.884    1.169 (MET)

The worst logic path is now in the mapper, +1.45 ns into
``u_stream.u_mapper.line_cb_gain[9]``, followed by ``difference_h_scale[*]`` and
``difference_base[*]`` at +1.50 to +1.79 ns. Then come the partitions' scan outputs
(``scan_out[3]``, +2.66 ns), the display outputs (``disp_data[24]``, +3.16 ns), the
readout data into the centre merge (``u_readout.east_data[3]``, +6.43 ns) and the span
pins of the partitions (+7.79 ns). On ``clk_vid`` the worst is the overflow count
(+5.41 ns), on ``clk_fab`` the AHB read data out (+6.08 ns). Hold misses are all at the
FIFO's address and data pins, which the flow repairs once the tree is built.

Floorplan check
---------------

``flow/rast_top/floorplan.toml`` gives the top's targets to ``scripts/check_floorplan.py``
(``make top-check-floorplan``). The script now takes a list of pin groups, macro edges
measured from the die, straps that span the core, a set of chains, and the strap
layers of the grid. On this run all 63 items pass, among them:

.. code-block:: text

   PASS utilization/floorplan: 35.2% against 30.0 to 40.0%
   PASS macros/rast_partition/orientation: {'R0': 1, 'MY': 1, 'MX': 1, 'R180': 1} against {'R0': 1, 'MY': 1, 'MX': 1, 'R180': 1}
   PASS pins/display/within: from 1352.0 to 1372.1 um, inside 1349.46 to 1374.24 um
   PASS supply/VDD/layer: pins on ['TopMetal1']
   PASS supply/VDD/Metal5: 6667 strap shapes
   PASS routing/empty/TopMetal2: 0 shapes
   PASS scan/coverage: 2254 of 2254 scan flops on a chain

On a copy of the database with ``u_partition_3`` turned to MX and the FIFO unlocked it
fails, as it must:

.. code-block:: text

   FAIL macros/u_stream.u_fifo.u_memory.u_macro/fixed: PLACED
   FAIL macros/rast_partition/orientation: {'R0': 1, 'MY': 1, 'MX': 2} against {'R0': 1, 'MY': 1, 'MX': 1, 'R180': 1}
   FAIL macros/rast_partition/R180/east: 0 of the R180 macros on the die's east edge, 1 expected
   FLOORPLAN FAIL: 6 failed

Its result on the partition is unchanged by the new options. ``scripts/check_placed.tcl``
with the functional SDC and the slow views also passes on the placed top (``macros
checked: 5``, ``CHECK PASS``).

Early sign-off
--------------

``signoff run signoff/rast_top.toml --early build/top/depth7_keep/3_place.odb --out
build/signoff-top-early2 -D partition=build/top/views-depth7``, a copy of run fc7d7b94:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed, 36 s
         note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fab_n, rst_vid_n
   PASS  sdc          22 of 22 items passed, 37 s
   PASS  exceptions   3 of 3 items passed, 37 s
   figures: timed_endpoints=14107 exceptions=36 excepted_endpoints=5660 max_delays_ns=83.176
   SIGNOFF PARTIAL rast_top (not signed off)

``make top-early-synth``, in a folder of its own (``TOP_WORK=build/top/ci``) and
without the partition's views, also
gives SIGNOFF PARTIAL with lock, constrained, sdc and exceptions passing, and notes
that the eight partition scan outputs have no driver yet and that the partition's
paths were not judged.

Earlier runs at depth 8
-----------------------

The first runs placed the top around stand-in views of the depth-8 partition, first
from its floorplan and then from its clock tree. These faults were found and fixed
there:

- ``place_macro`` refused the upper partitions (MPL-0034), because the core ends at the
  last whole row, 2.1 um below the die edge that the partitions reach. The partitions
  are placed in the database by ``flow/rast_top/macros.tcl``, and only the FIFO by
  ``place_macro``.
- ``rtl_macro_placer`` stopped with MPL-0065 ("movable cells do not fit") while the
  placement blockages over the partitions existed. The blockages are made in the row
  step (``rows.tcl``), after macro placement.
- pdngen stops the top's TopMetal1 straps 3.7 um short of the partitions' straps, even
  where both have the same net and position. The post-grid hook
  (``partition_straps.tcl``) lays straps of the partitions' width across the horizontal
  channel, abutting the pin ends of both partitions of a column.
- ``improve_placement`` reported site misalignment in the horizontal channel and then
  stopped with "bad optional access". The legalizer alone gives a clean placement
  (``ENABLE_DPO = 0``).
- With ``scan_en`` held by case analysis in the flow, repair left the stitched scan
  enable unbuffered (a slew of 115 ns at its pins). The test controls are free in the
  flow (``RAST_TEST_CONTROLS_FREE``) and timed from each clock's edge.
- Chain 11 stopped the stitch script, because its last two flops were both first
  stages of synchronizers. The script moves the last flop that is not a first stage to
  the end.

A stock clock tree on that placement (``4_1_cts`` 7aa3491c) put the top's latest
register at 5.56 ns, over the 5.1 ns insertion limit, because it balanced the top's
registers against the partitions' own 2.28 ns. The tree has not been run on the depth
7 placement.

Not checked
-----------

- No clock tree, routing or IR-drop analysis ran on this placement, so the Metal5
  straps' cost in signal tracks and their gain in drop are not measured.
- The partition arcs come from the flow's nominal extraction of the routed partition,
  not from its sign-off parasitics.
- ``make top-partition-views`` was not run as a target. Its script, run by hand on the
  copied database, gave the views in use byte for byte.
- The crossing entries and the shift SDC were read only by the early run.
