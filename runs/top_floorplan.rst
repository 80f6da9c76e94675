Top floorplan and placement
===========================

These runs brought the top from its first synthesis to detailed placement
(``make top-place``, four threads on pinned cores). The RTL was ``rtl/top`` as it
stood at the run. The partition had no abstract yet, so its views were written into
the top's build folder with ``write_abstract_lef`` and ``write_timing_model``, one
corner a session, from partition databases of the day: first its floorplan
(``2_floorplan.odb``), then its clock tree (``4_cts.odb``, propagated clocks, source
latency 0, as ``generate_abstract`` does). Outline, pins and straps are the
partition's own in both. The arcs are not those of the routed partition, so every
figure below that crosses a partition pin is an estimate.

Timing figures are OpenSTA's on the placed database at the slow corner alone, with
placement parasitics, ideal clocks, the 5% derates and the functional SDC as sign-off
reads it (test controls held by case analysis).

Outline
-------

``flow/rast_top/outline.tcl`` takes the partition size from its abstract and the strip
from the FIFO, as ``scripts/outline.py`` does:

.. code-block:: text

   outline: partition 1957.92 x 1364.58 um, die 4401.12 x 2753.94 um (1.598:1), strip 460.32 um, channels 24.96 and 24.78 um
   macros: u_stream.u_fifo.u_memory.u_macro R90 at (14.95, 1034.04) to (400.32, 1719.53)
   pdn: partition strap pitch 73.44 um, top pitch 24.48 um, width 2.20 um, first centred at 19.44 um

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 4,401.12 x 2,753.94 um, 12.12 mm2
   * - west strip
     - 460.32 um (FIFO 385.37 um, pin band 60 um, west margin 15 um)
   * - channels
     - 24.96 um vertical, 24.78 um horizontal
   * - partitions
     - ``u_partition_0`` (460.32, 0) R0, ``u_partition_1`` (2443.20, 0) MY,
       ``u_partition_2`` (460.32, 1389.36) MX, ``u_partition_3`` (2443.20, 1389.36) R180
   * - TopMetal1 straps
     - 2.2 um, VDD every 24.48 um (a third of the partitions' 73.44 um), VSS halfway

The utilization script reads, at the floorplan and after placement:

.. code-block:: text

   2_floorplan  cell_area_um2 234973.87  macro_area_um2 264167.28  placeable_area_um2 1432447.43  utilization_pct 34.85
   3_place      cell_area_um2 253259.40  macro_area_um2 264167.28  placeable_area_um2 1432447.43  utilization_pct 36.12

This is the known miss against 52% (design review R9). The FIFO's 385 um side and its
pin band set a full-height strip, and no 1.6:1 outline with a 2x2 array holds them in
less. The row stands in ``signoff/pending``.

Faults met on the way
---------------------

- ``place_macro`` refused the upper partitions (MPL-0034), because the core ends at the
  last whole row, 2.32 um below the die edge that the partitions reach. The partitions
  are now placed in the database by ``flow/rast_top/macros.tcl``, and only the FIFO by
  ``place_macro``.
- ``rtl_macro_placer`` stopped with MPL-0065 ("movable cells do not fit") while the
  placement blockages over the partitions existed, since it counted the partitions
  twice. The blockages are now made in the row step (``rows.tcl``), after macro
  placement.
- Metal5 straps in the core grid stopped pdngen with PDN-0179 ("Unable to repair all
  channels"). Metal5 runs east-west like the Metal1 rails, so it cannot join them, and
  every band of rails between two Metal5 straps is a channel to pdngen. The top's grid
  is now Metal1 rails and TopMetal1 straps, joined directly. This departs from the
  plan, which has Metal5 straps in the top.
- pdngen stops the top's TopMetal1 straps 3.7 um short of the partitions' straps, even
  where both have the same net and position, so the partitions were unconnected. A
  post-grid hook (``partition_straps.tcl``) lays 106 straps of the partitions' width
  across the horizontal channel, abutting the pin ends of both partitions of a column.
- ``improve_placement`` reported site misalignment in the horizontal channel and then
  stopped with "bad optional access". The legalizer alone gives a clean placement
  (``ENABLE_DPO = 0``).
- With ``scan_en`` held by case analysis in the flow, repair left the stitched scan
  enable unbuffered. The test controls are now free in the flow
  (``RAST_TEST_CONTROLS_FREE``) and timed from each clock's edge.
- Chain 11 stopped the stitch script, because its last two flops were both first stages
  of synchronizers and the swap of the last two went back and forth. The script now
  moves the last flop that is not a first stage to the end.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - worst slew at a scan enable pin, slow corner
     - 115.0 ns (limit 2.51 ns)
     - no violation
   * - supply pins of the partitions joined to the top's grid
     - 0 of 4 partitions
     - 4 of 4

The floorplan scripts stop on an outline they cannot serve. Both guards were seen to
fail on copies of the partition view with a changed size:

.. code-block:: text

   1957.92 x 1200.00 um:  outline.tcl: the die would be 1.815:1, more than 1% from 1.6:1
   1967.52 x 1364.58 um:  pdn.tcl: the column pitch 1992.48 um is not a multiple of the strap pitch 24.48 um

Placed timing
-------------

Run ``top-place`` from a clean build (``2_4_floorplan_pdn`` 86a203cf, ``3_5_place_dp``
c64b4a78), slow corner, ideal clocks. The first column is an earlier placement of the
same floorplan with the views from the partition's floorplan and the RTL of an hour
before (``3_5_place_dp`` bddbd573).

.. list-table::
   :header-rows: 1

   * - figure
     - partition views from 2_floorplan
     - partition views from 4_cts
   * - setup WNS
     - +1.05 ns
     - +1.10 ns
   * - setup TNS
     - 0.00 ns
     - 0.00 ns
   * - hold, worst (repaired only after the tree)
     - -0.48 ns
     - -0.51 ns, at the FIFO's data and address pins
   * - cells (buffers, ties)
     - 13,906 (1,812, 282)
     - 14,125 (1,829, 282)

Both have 2,254 scan flops and 2 clock gates, in chains 8 and 9 on ``clk_core``
(742 and 741 flops), 10 on ``clk_vid`` (236) and 11 on ``clk_fab`` (535).

The worst setup paths are the FIFO's read data into its pin registers, as planned
(about 1.2 ns before clock skew). The macro's clock-to-output is 7.81 ns with the
derate:

.. code-block:: text

   u_stream.u_fifo.u_memory.u_macro  ->  u_stream.u_fifo.u_read.pin_word[13]    1.099
   u_stream.u_fifo.u_memory.u_macro  ->  u_stream.u_fifo.u_read.pin_word[14]    1.101
   u_stream.u_fifo.u_memory.u_macro  ->  u_stream.u_fifo.u_read.pin_word[12]    1.113

The worst logic path is in the interpolator, +1.34 ns, from
``u_stream.u_mapper.output_second`` into
``u_stream.u_interpolator.difference_height[7]`` (arrival 7.65 ns). The select bit
fans out to 8 loads, then passes an ``o21ai_1`` of 1.45 ns and a ``nand2_1`` of
0.85 ns before a chain of 17 cells, so both the fanout of that bit and the depth of the
difference in one cycle cost time. Other interpolator endpoints
(``difference_column[*]``, ``difference_height[*]``) follow at +1.6 to +1.9 ns. Then
come ``u_readout.address_east[*]`` from ``disp_addr`` (+2.97 ns), the partitions'
scan inputs and outputs (+3.01 and +3.26 ns), the display outputs (+3.16 ns), the
span pins of the partitions (+7.70 ns) and their readout data into the centre merge
(+6.77 ns). On ``clk_vid`` the worst is the overflow count (+5.64 ns), on ``clk_fab``
the AHB read data out (+6.18 ns).

Early sign-off
--------------

``signoff run signoff/rast_top.toml --early .../3_place.odb --out build/signoff-top-early``
on run c64b4a78, with the partition's stand-in views (``-D partition=...``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_fab_n, rst_vid_n
   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   figures: timed_endpoints=14107 exceptions=36 excepted_endpoints=5660 max_delays_ns=83.176
   SIGNOFF PARTIAL rast_top (not signed off)

The first early run failed ``sdc`` because the scan ports, clocks, resets and test
controls, and every port in shift, had no ``[[timing.port]]`` entry. They now have
entries in ``signoff/rast_top.toml``. With the views from the partition's floorplan the
run also noted eight undriven scan outputs, the partitions', whose view had no arc on
them. The views from its clock tree have them.

CI does not place the top. ``make top-early-synth`` makes the synthesized netlist
alone, with the partition as a black box taken from its RTL header when its views are
missing, and runs the same early check on it. That run also gave SIGNOFF PARTIAL, with
lock, constrained, sdc and exceptions passing and a note that the partition's paths
were not judged.

First clock tree
----------------

One clock-tree run followed on the placement a0985e94, an intermediate run with the
same scripts and views (+1.10 ns), as ``make top-cts`` (``4_1_cts`` 7aa3491c). It used
the stock tree settings of ``config.mk`` and the post-tree hook that reads the SDC again
and repairs. The tree is not designed yet, and we record the run for what it shows.
Figures are OpenSTA's on ``4_cts.odb`` with propagated clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS
     - +0.36 ns (``u_decay_sequencer.timer_count``)
     - +4.17 ns
   * - hold, worst
     - +0.10 ns
     - +0.10 ns (410 hold buffers)
   * - ``clk_core`` latency at the top's registers
     - 3.90 to 5.56 ns
     -
   * - ``clk_core`` latency at the partition clock pins
     - 1.98 ns
     - 1.20 ns

The tree balances the top's registers against the partitions' own insertion (2.28 ns in
their view), which puts the top's latest register at 5.56 ns, over the 5.1 ns insertion
limit. The FIFO read path falls from +1.10 to +0.48 ns once the macro's clock pin is on
the tree.

Not checked
-----------

- No routing ran, and the clock tree above is a stock one.
- The partition arcs come from its clock-tree database, not from the routed partition,
  so paths through partition pins are estimates.
- The crossing entries name the RTL's registers but have not been run, since the check
  needs the final netlist.
- The shift SDC was read only by the early run.
