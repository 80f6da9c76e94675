Hand-off views: development runs
================================

These runs of ``make handoff`` were made before release 1.0 on first-pass
databases, so their figures describe no view that is handed over. The views of
release 1.0 and their read-back are described in "Saaremaa-RAST integration
notes", section Hand-off views.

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
