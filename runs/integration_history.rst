Hand-off views: development runs
================================

These runs of ``make handoff`` were made before release 1.0 on first-pass
databases, so their figures describe no view that is handed over. The views of
the current release and their read-back are described in "Saaremaa-RAST integration
notes", section Hand-off views; those of release 1.0 are kept at the end of this record.

First-pass databases
--------------------

``make -f Makefile -f flow/handoff/rules.mk handoff
HANDOFF_OUT=build/handoff-dev`` was run on the first-pass databases. The partition's
``6_final.odb`` (sha256 2a4b91a88cc2) is signed off. The top's
(a843bc119b5b) is the one of the first full top sign-off run, which failed,
with its supply grid in pieces. The SPEF of both levels came from those
sign-off runs. The run took 3 min 25 s on two threads, wrote all views of the
frozen build, read every one back without an error or a warning, and reported
that no ECO database exists.

.. list-table::
   :header-rows: 1

   * - read back
     - ``rast_partition``
     - ``rast_top``
   * - abstract and pin order
     - 88 signal pins
     - 191 signal pins, 354 ``VDD`` and 348 ``VSS`` pin shapes, TopMetal1
       blockage in 893 rectangles
   * - Liberty, each corner
     - 128 arc sets
     - 291 arc sets
   * - SPEF, each corner
     - every loaded driver annotated, 325 drivers without loads
     - every loaded driver annotated, 198 drivers without loads
   * - SDC
     - ``func`` and ``shift`` read, clock ``clk_core``
     - ``func`` and ``shift`` read, clocks ``clk_core``, ``clk_vid``,
       ``clk_fab``
   * - supply netlist
     - 321,236 instances, 642,476 supply pins on their nets
     - 244,779 instances, 489,559 supply pins on their nets
   * - GDS
     - nothing past the outline
     - 0.63 um south (TopMetal1), 0.24 um west and east (n-well)

A second run with no sign-off runs to read took its SPEF from
``extract_parasitics`` on the kit's rules. Its total wire capacitance equals
that of sign-off's SPEF at every corner of both levels.

Bad inputs
----------

Each check was seen to fail on a bad copy of one view:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - top database given without its GDS
     - ``the frozen build is missing inputs``, with the GDS path
   * - ECO partition present, ECO top missing
     - ``the eco build is missing inputs``, with the top's database, GDS and
       views
   * - top views folder holding another database
     - ``the top was built with the partition in ..., which differs``
   * - pin order with the position of ``rd_valid`` moved
     - ``pin order has rd_valid,east,Metal3,1000.000,output, the abstract
       rd_valid on Metal3 at (1936.68, 1227.66) um``
   * - slow SPEF of the partition without one loaded net
     - ``leaves 1 loaded drivers unannotated (_18472_/Y)``
   * - partition ``shift`` SDC naming port ``rd_request``
     - ``Warning 366: ... port 'rd_request' not found``, target failed
   * - supply netlist with one flop's ``VDD`` on ``VSS``
     - ``1 supply pins are not on VDD or VSS as their type says``
   * - top abstract with every shape clipped to the outline
     - ``Metal1 is drawn over (0,-0.22;4359.84,2721.82) um, outside the
       abstract's``

Release 1.0 views
-----------------

These sections held the views of release 1.0 (make signoff at commit 71f71cd) in
"Saaremaa-RAST integration notes" until release 1.1 replaced them. They are kept as they
were written, and "above" and "below" in them meant that document.

Read-back of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

These are the views of release 1.0. ``make handoff-frozen
HANDOFF_OUT=/var/cache/rel9-handoff HANDOFF_CPUS=6-7`` and then ``make handoff-eco`` with
the same folder on cores 8 to 11 ran on the databases of the make signoff run at commit
71f71cd (both levels, frozen and ECO build), each after the sign-off runs of its build had
passed. Both ended with status 0 (about 4 and 5 minutes), wrote every view of both builds
and both levels, and read each one back. The last two steps of the read-back came after
that run, and their results on these views are given in the next sections.

.. list-table::
   :header-rows: 1

   * - read back
     - frozen ``rast_partition``
     - frozen ``rast_top``
     - ECO ``rast_partition``
     - ECO ``rast_top``
   * - database (sha256)
     - e8b03e955bdb
     - e0cd786fb484
     - 73347ad1b07f
     - ee3ada81f5ab
   * - abstract and pin order
     - 88 signal pins
     - 191 signal pins; 410 ``VDD`` and 402 ``VSS`` TopMetal1 pin shapes, TopMetal1
       blockage in 1,003 rectangles
     - 88 signal pins
     - 191 signal pins; 410 and 402 pin shapes, 1,003 blockage rectangles
   * - Liberty, each corner
     - 128 arc sets
     - 291 arc sets
     - 128 arc sets
     - 291 arc sets
   * - SPEF, each corner
     - every loaded driver annotated, 295 without loads
     - every loaded driver annotated, 249 without loads
     - every loaded driver annotated, 295 without loads
     - every loaded driver annotated, 249 without loads
   * - SDC
     - ``func`` and ``shift`` read
     - ``func`` and ``shift`` read
     - ``func`` and ``shift`` read
     - ``func`` and ``shift`` read
   * - supply netlist
     - 326,484 instances
     - 234,568 instances
     - 324,781 instances
     - 232,810 instances
   * - GDS
     - nothing past the outline
     - 0.63 um south (TopMetal1), 0.24 um west and east
     - nothing past the outline
     - 0.63 um south (TopMetal1), 0.24 um west and east

Every SPEF came from the sign-off run of its build and level (all four SIGNOFF PASS), as
the ``sources.csv`` of each build says. The pin-order files of the two builds are equal,
byte for byte, at both levels (``cmp``).

Supply netlists of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.0 the supply netlists of both builds and both levels equal the
databases of their passing LVS runs (``handoff.py --check-only`` on the views
of the make handoff run in section Read-back of release 1.0). The functional netlists ``NAME.v`` are
byte for byte those that sign-off wrote from the same databases for its
netlist checks (``cmp``).

.. list-table::
   :header-rows: 1

   * - level
     - build
     - instances
     - pin connections
     - ports
     - sign-off LVS
   * - ``rast_partition``
     - frozen
     - 326,484
     - 724,500
     - 90
     - compared 326,484 instances and 90 ports
   * - ``rast_partition``
     - ECO
     - 324,781
     - 721,106
     - 90
     - compared 324,781 instances and 90 ports
   * - ``rast_top``
     - frozen
     - 234,568
     - 526,743
     - 193
     - compared 234,568 instances and 193 ports
   * - ``rast_top``
     - ECO
     - 232,810
     - 523,320
     - 193
     - compared 232,810 instances and 193 ports

Chip-level read of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack per port group in the functional mode, in ns, from ``make
handoff-frozen`` and ``make handoff-eco`` with the working tree on top of
67b9744, run on the databases and sign-off run folders of release 1.0 into a
folder of their own. Both ended with status 0. The views are written again by
the current writers, so they are not the released ones:

.. list-table:: Frozen build
   :header-rows: 1

   * - ports
     - clock
     - outside
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - video inputs
     - ``clk_vid``
     - 6.1
     - +5.411
     - +0.561
     - +6.333
     - +0.199
   * - display inputs
     - ``clk_core``
     - 3.9
     - +2.297
     - +1.606
     - +4.419
     - +0.644
   * - display outputs
     - ``clk_core``
     - 3.9
     - +4.344
     - +1.638
     - +5.147
     - +0.682
   * - AHB-Lite inputs
     - ``clk_fab``
     - 10.0
     - +6.946
     - +0.437
     - +8.492
     - +0.155
   * - AHB-Lite outputs
     - ``clk_fab``
     - 10.0
     - +5.667
     - +0.966
     - +8.045
     - +0.345
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 2.0
     - +2.970
     - +1.702
     - +5.738
     - +0.670
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_vid``
     - 2.0
     - +9.488
     - +1.371
     - +10.391
     - +0.558
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 2.0
     - +15.791
     - +1.257
     - +16.738
     - +0.499


.. list-table:: ECO build
   :header-rows: 1

   * - ports
     - clock
     - outside
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - video inputs
     - ``clk_vid``
     - 6.1
     - +5.345
     - +0.582
     - +6.320
     - +0.214
   * - display inputs
     - ``clk_core``
     - 3.9
     - +2.050
     - +1.453
     - +4.343
     - +0.671
   * - display outputs
     - ``clk_core``
     - 3.9
     - +4.276
     - +1.609
     - +5.231
     - +0.647
   * - AHB-Lite inputs
     - ``clk_fab``
     - 10.0
     - +6.934
     - +0.440
     - +8.486
     - +0.150
   * - AHB-Lite outputs
     - ``clk_fab``
     - 10.0
     - +6.209
     - +0.916
     - +8.231
     - +0.343
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 2.0
     - +2.483
     - +1.752
     - +5.599
     - +0.811
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_vid``
     - 2.0
     - +9.386
     - +1.453
     - +10.332
     - +0.611
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 2.0
     - +15.755
     - +1.323
     - +16.733
     - +0.524

In the ``shift`` mode the hold slack of every group is the functional one, and
setup is at least +23.867 ns (the ``clk_core`` scan ports of the ECO build at
the slow corner).

The released views have two faults, found by this read:

- They hold no chip-level SDC. The block's own SDC names a register clock pin
  inside the block as ``-reference_pin`` of every port delay, so 366 of its
  commands fail against the macro. The chip-level SDC that ``make
  handoff`` now writes has none, and all of its 377 commands are read in both
  builds and modes.
- The top's Liberty views give ``clk_core`` a maximum clock tree path below
  the minimum where a partition's clock pin is the latest sink. There
  ``write_timing_model`` writes the latency to the partition's pin and leaves
  out the partition's own clock tree path. This is the case for the frozen
  build's fast view (0.472 ns against 0.778 ns, rise) and for the falling edge
  of the frozen slow and typical views and the ECO slow view.

With the released frozen fast view the chip-level read gave -0.425 ns hold
from the display inputs and -0.397 ns from the ``clk_core`` scan ports. The
writer now sets the clock tree paths again from ``report_clock_latency
-include_internal_latency`` without derates, and the views of the run above
have these ``clk_core`` ranges (rise, ns):

.. list-table::
   :header-rows: 1

   * - build
     - slow
     - fast
   * - frozen
     - 1.809 to 3.628
     - 0.787 to 1.627
   * - ECO
     - 1.843 to 3.683
     - 0.802 to 1.742

Flat timing of the frozen top at the fast corner (the session of
``scripts/flat_timing.tcl`` on the files that make flat-timing prepared at
71f71cd, with reports of these ports added) with the top's own SDC, which
counts the budgets from the mean ``clk_core`` arrival at the top's registers
(1.257 ns), gives +0.219 ns hold from the display inputs and +0.253 ns from
the ``clk_core`` scan inputs. A flat session on the same files with the
chip-level SDC, propagated clocks and the far end clocked at the edge at the
block's pin gives -0.976 ns hold from the display inputs, so the chip must
clock those flops about one insertion delay late, as the budgets assume.

ECO changes of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

What the ECO changed (``make signoff`` at commit 71f71cd, release 1.0, ``runs/eco.rst``):

- Partition: 2,362 ``sg13g2_buf_1`` and 1,109 ``sg13g2_inv_1`` became
  ``sg13g2_buf_2`` and ``sg13g2_inv_2`` in place, repair added 3 cells, 1,153
  swapped cells moved by a site or so into a neighbour's, and 5,018 nets were
  routed again. All 17,382 other standard-cell instances kept their master and
  location. Setup at the slow corner on the updated kit went from -0.085 ns
  (frozen) to +0.150 ns in the ECO's own timing; sign-off gives +0.149 ns setup
  and +0.102 ns hold.
- Top: 1,665 ``sg13g2_buf_1`` and 1,771 ``sg13g2_inv_1`` were swapped or resized,
  1,362 cells moved, and every signal net was routed again in the first round;
  two more rounds of timing repair added 20 cells and resized 2, and routed the
  43 nets they touched incrementally. 14,250 of the 14,252 other standard-cell instances kept their
  master and location. Slow-corner setup went from -0.925 ns (frozen, on the
  updated kit) to +0.125 ns in the ECO's own timing; sign-off gives +0.767 ns setup
  and +0.028 ns hold, and flat timing across both levels +0.241 ns and +0.049 ns.
