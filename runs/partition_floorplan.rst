Partition floorplan and placement
=================================

These runs brought the partition from the first synthesis of its RTL to detailed
placement (``make part-place``, six threads). Timing figures are OpenSTA's on the placed
database with placement parasitics, ideal clocks, the 5% derates and the uncertainty of
the functional SDC, read as sign-off reads it (test controls held by case analysis).
Areas are in um2, cells and macros together.

Outline
-------

The first outline came from the synthesized area with buffers and ties left out,
272,000 um2 of cells. At the floorplan the utilization script then read 54.0%, not 52%:

.. code-block:: text

   utilization_pct 54.04

The floorplan swaps each of the 2,956 flops for its scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``), which adds about 43,000 um2, and ties every unused macro pin with
its own tie cell (770 ``sg13g2_tielo``, 265 ``sg13g2_tiehi``). ``scripts/outline.py``
was changed to count each flop at its scan twin's area, and the outline was derived
again.

.. list-table::
   :header-rows: 1

   * - derivation
     - partition (um)
     - top die (um)
     - TopMetal1 pitch (um)
     - utilization at the floorplan
   * - cells as synthesized
     - 1921.92 x 1341.90
     - 4329.12 x 2708.58
     - 74.88
     - 54.0%
   * - flops at their scan twins
     - 1957.92 x 1364.58
     - 4401.12 x 2753.94
     - 73.44
     - 52.2%

The tie cells account for the remaining 0.2 points.

Scan chains
-----------

On the bring-up placement, made with a stand-in RTL that had the partition's ports and
macros, ``scan_replace`` had left every scan input and enable of the new flops
unconnected, and ``check_setup`` listed them:

.. code-block:: text

   Warning: There are 473 unconstrained endpoints.
     column_q[0]$_DFF_PN0_/SCD
     column_q[0]$_DFF_PN0_/SCE

A floating scan enable is also undefined in functional use. The chains are now stitched
after global placement (``flow/common/scan_stitch.tcl``), two chains of equal length
(1,478 flops each at depth 8, 1,388 at depth 7), each port behind its own buffer. The
clock gates carry a scan enable pin too and are left out of the chains, and no chain
ends on the reset synchronizer's first stage.

Test controls in the flow
-------------------------

The flow reads the functional SDC with ``test_mode`` and ``scan_en`` free, so that the
shift paths and the reset bypass get hold repair. With ``scan_en`` on the 6.9 ns port
budget, its tree to 2,956 scan enables missed by 1.58 ns (TNS -1975 ns) in the flow's
view, although the pin is static at this period. The flow now times both controls from
the clock edge, and sign-off, which holds them by case analysis, is unchanged.

.. list-table::
   :header-rows: 1

   * - flow's view of scan_en
     - WNS (ns)
     - TNS (ns)
   * - 6.9 ns input delay
     - -1.58
     - -1975.18
   * - from the clock edge
     - 0.33
     - 0.00

Placed result
-------------

The package moved to a coalescing depth of 7 after these runs. The outline was derived
again (1937.28 x 1349.46 um, TopMetal1 pitch 70.08 um, VDD straps from 22.56 um) and
placed the partition once more with the same scripts. The depth 7 column is the RTL of
the latest build, which also has the shared scan stitching script.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8 (3_5_place_dp 7be4acd1)
     - depth 7 (3_5_place_dp d3eed2ea)
   * - utilization at the first floorplan (``scripts/utilization.py``)
     - 52.16%
     - 52.34%
   * - utilization placed
     - 53.11%
     - 53.3%
   * - setup WNS, slow corner
     - +0.33 ns, TNS 0
     - +0.71 ns, TNS 0
   * - hold WNS, fast corner, before hold repair
     - -0.49 ns
     - -0.48 ns
   * - ``scripts/check_floorplan.py``
     - 41 items, all pass
     - 40 items, all pass
   * - ``signoff run --early`` on 3_place.odb
     - PARTIAL, 4 checks pass
     - PARTIAL, 4 checks pass

The early runs passed lock, sdc (20 items), constrained (19) and exceptions (3), and
judged no taps, which the kit does not need.

At depth 7 the worst setup endpoints are the scan output and the first flop of scan
chain 0, both crossing the partition on the 6.9 ns port budget. The worst functional
paths are the SRAM reads, with 7.85 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner
into the read data registers:

.. code-block:: text

   g_macro[0].u_rmw_engine.read_data[1]$_DFF_PN0_/D    9.08    7.85    1.23 (MET)

The longest path through logic starts at ``part_index[0]`` and ends at
``u_expander.held_valid[1]`` (3.92 ns, the level compare of the expander), well inside
its 9 ns bound. No path in the RTL is near its limit. Hold misses before the tree are
the SRAM write data pins, which need 0.31 ns of hold at the fast corner, and they are
repaired after clock tree synthesis.

The picture in ``doc/images/rast_partition_placed.png`` is the depth 7 placement: the
macros in their two rows, the logic in the band between them and a cluster at the
interface pins in the north-east, with the TopMetal1 straps over the whole partition.

Not checked
-----------

The clock tree, routing and sign-off are in the routing record. The own checks were each
run once on a bad input and failed there: ``check_floorplan.py`` on a copy of the placed
database with a south macro turned to R0, a cell moved into a halo, a TopMetal2 shape, one
scan input cut and the clock pin moved to the west edge (13 items failed), and
``utilization.py``, ``outline.py`` and ``flow/common/platform.py`` on a missing or wrong
input file (each exits 1 with its message).
