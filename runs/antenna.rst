Antenna areas in the abstracts
==============================

Both abstracts now carry antenna areas for their signal pins. The partition's abstract
(``flow/rast_top/partition_views.tcl``, written in the slow session) and the top's hand-off
abstract (``flow/handoff/physical.tcl``) source one file, ``flow/common/pin_antennas.tcl``,
which reads the routed database and puts the lines into each ``PIN`` section ahead of its
first ``PORT``. With the partition's gate areas in, the top's own antenna check sees the
gates behind the partition inputs, and we replaced the boundary diodes of
``boundary_antennas.tcl`` with the flow's antenna repair after global routing.

The kit's rules
---------------

The kit's technology LEF (``sg13g2_tech.lef``) has one oxide model (``OXIDE1``) and rules
on area only, with no side-area rule:

.. list-table::
   :header-rows: 1

   * - layers
     - rule
     - limit without diffusion
     - limit with 0.16 um2 of diffusion or more
   * - Metal1 to TopMetal2
     - ``ANTENNACUMAREARATIO``, cumulative over the layers below
     - 200
     - 3200 and up (``ANTENNACUMDIFFAREARATIO`` PWL)
   * - Via1 to TopVia2
     - ``ANTENNAAREARATIO``, each cut layer alone
     - 20
     - 80 and up (``ANTENNADIFFAREARATIO`` PWL)

The partial areas a block pin can carry are therefore ``ANTENNAPARTIALMETALAREA`` for the
routing layers and ``ANTENNAPARTIALCUTAREA`` for the cut layers. Side areas are not written.

OpenROAD's ``check_antennas`` (26Q2, the version on this machine) reads less than that from
a block pin. We set the areas on the ``rast_partition`` master of the release-1.0 top one at
a time and checked net ``net4813`` (into ``cfg_decay_shift[0]`` of all four partitions,
boundary diodes removed):

.. list-table::
   :header-rows: 1

   * - set on ``cfg_decay_shift[0]``
     - violated pins
   * - nothing
     - 0 (the pins are not gates)
   * - ``ANTENNAGATEAREA 0.001 LAYER Metal2`` (the pin is on Metal4)
     - 3, against the limit of 200
   * - the same and ``ANTENNAPARTIALMETALAREA 1000`` on Metal2, then on Metal4
     - 3, every ratio unchanged
   * - the same and ``ANTENNADIFFAREA 0.5``
     - 0

So the check takes the gate and diffusion areas of a block pin, whatever layer they name,
and ignores its partial metal. The partial areas are written for other readers of the
abstracts, such as the chip's own check.

What is written
---------------

For every signal pin, from the pin's net in the routed database:

.. list-table::
   :header-rows: 1

   * - keyword
     - value
   * - ``ANTENNAPARTIALMETALAREA``, one for each routing layer
     - the pin shape, the wire segments and the via enclosures of the net on that layer
   * - ``ANTENNAPARTIALCUTAREA``, one for each cut layer
     - the via cuts of the net on that layer
   * - ``ANTENNADIFFAREA``, on the pin's layer
     - the sum of ``ANTENNADIFFAREA`` of every cell pin on the net (drivers and diodes)
   * - ``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``, on the pin's layer
     - the sum of ``ANTENNAGATEAREA`` of the cell input pins on the net

The cells' areas are taken from the database rather than the LEF files. odb writes each
library out as LEF into the scratch folder, because its Tcl interface cannot return a pin's
area list, and a pin's largest value over layers is used, as in ``check_antennas``.
Overlapping rectangles (a segment end under a via) are counted twice, which errs on the
large side. By how much was not measured.

Pins that fit none of the usual cases are handled as follows:

- An input with no gate on its net (an unread input) gets no ``ANTENNAGATEAREA``, only the
  area of its pin shape. The next level then treats it as a plain wire end, which it is.
- A pin whose net reaches another pin of the block (a feed-through) stops the script. The
  abstract cannot show the connection, so a check at the next level would split the net in
  two. Neither level has one.
- A block instance pin on the net without antenna areas of its own (the partition master in
  a top database built from the old abstract) stops the script, since its gates are unknown.
  No top port reaches a partition pin directly.
- Where the net's wiring inside rises above the pin's layer, a driver or diode may join the
  pin only through that higher layer. The next level's check cannot tell, so such a pin gets
  no ``ANTENNADIFFAREA``, and the gates outside are judged as if nothing protected them.

On the release-1.0 databases the script reported:

.. code-block:: text

   pin_antennas: 88 signal pins; no gate behind 4 inputs (span_high[4], span_high[5], span_high[6], span_high[7]); diffusion left out on 0 pins routed above their pin layer ()
   pin_antennas: 191 signal pins; no gate behind 7 inputs (ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30], ahb_hwdata[31]); diffusion left out on 38 pins routed above their pin layer (ahb_hrdata[0], ...)

The partition's abstract has 47 gate areas (51 inputs less the four unread ones) and 37
diffusion areas, one for each output. The top's 38 outputs without diffusion are mostly
``ahb_hrdata`` and ``disp_data`` bits whose buffers reach a Metal2 or Metal3 pin through the
layer above. Apart from the antenna lines, both new abstracts equal the release's
(``diff`` with the antenna lines removed), and the three timing views of the partition are
byte for byte the same.

One pin against the database
----------------------------

Pin ``cfg_decay_shift[0]`` of the partition, from the routed partition of the release-1.0
build (``make signoff`` on a clean clone of 71f71cd, ``part/results/ihp-sg13g2/rast_partition/base/6_final.odb``
there). All figures in this note come from that build's databases. Its net
has one load and these shapes:

.. code-block:: text

   pin cfg_decay_shift[0] (INPUT) net cfg_decay_shift[0]
     pin shape Metal4 0.260 x 1.200 um
     input1036 sg13g2_buf_1 A INPUT
     wire Metal3 10.760 x 0.200 um = 2.1520 um2
     wire Metal4 0.200 x 4.720 um = 0.9440 um2
     via Via1_XY: {Metal1 0.0609} {Via1 0.0361} {Metal2 0.0580}
     via Via2_YX: {Metal2 0.0609} {Via2 0.0361} {Metal3 0.0580}
     via Via3_XY: {Metal3 0.0609} {Via3 0.0361} {Metal4 0.0580}

The kit's cell LEF gives ``sg13g2_buf_1`` pin ``A`` an ``ANTENNAGATEAREA`` of 0.1807. Metal3 is
2.1520 + 0.0580 + 0.0609 = 2.2709 um2 and Metal4 is 0.312 + 0.9440 + 0.0580 = 1.3140 um2.
The written section:

.. code-block:: text

   PIN cfg_decay_shift[0]
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
     ANTENNAPARTIALMETALAREA 0.1189 LAYER Metal2 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
     ANTENNAPARTIALMETALAREA 2.2709 LAYER Metal3 ;
     ANTENNAPARTIALCUTAREA 0.0361 LAYER Via3 ;
     ANTENNAPARTIALMETALAREA 1.3140 LAYER Metal4 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
     PORT

On the output side, ``rd_data[0]`` is driven by ``hold8325`` (``sg13g2_dlygate4sd3_1``, pin
``X``, ``ANTENNADIFFAREA 0.6772``), and its section has ``ANTENNADIFFAREA 0.6772 LAYER
Metal3``.

Each stop of the script was seen once on a bad input, in a session of its own on the
release databases: a second pin added to the net of ``rd_data[0]`` (feed-through), an
abstract with the ``sweep_busy`` section cut out (no section for a pin), and a top port added
to the net of ``u_partition_3/cfg_decay_shift[0]`` (block pin without areas). Each stopped
with its own message.

The top's check at the boundary
-------------------------------

We loaded the routed top of release 1.0 (``6_final.odb``), set the new abstract's areas on
its ``rast_partition`` master, and ran ``check_antennas`` as the flow and sign-off do, with
the 348 boundary diodes as placed and with their instances deleted. The top has 90 nets
into partitions and 148 driven by partitions.

.. list-table::
   :header-rows: 1

   * - partition abstract
     - boundary diodes
     - violated nets
     - at partition inputs
     - at gates driven by partitions
     - elsewhere
   * - release 1.0 (no areas)
     - placed
     - 0
     - 0
     - 0
     - 0
   * - release 1.0 (no areas)
     - removed
     - 2
     - 0 (not seen as gates)
     - 0
     - ``wire4770/A`` on an input net, ``_11901_/A``
   * - new
     - placed
     - 0
     - 0
     - 0
     - 0
   * - new
     - removed
     - 1
     - 0
     - 0
     - ``_11901_/A``

With the new abstract, ``wire4770/A`` passes because the gates of the two partition pins on
its net (``span_low[3]``) now count. ``_11901_/A`` is a top inverter on ``net4996``, driven by
``wire4997`` (``sg13g2_buf_8``), which the repair after global routing added between a
partition and its load. The diode ``boundary_diode_84`` was left on that segment, and
without it the ratio reads 220.6 on Metal5 against 200, since the buffer joins only through
TopMetal1. It is a net of the top's own, which the flow's antenna repair handles.

The closest approach to the limit at the boundary was read from the verbose reports
(``check_antennas -verbose``), as the cumulative ratio at each boundary pin over the limit
that applies there. For a partition input whose inside wiring stays at or below its pin layer,
the partition's own metal on the net joins the gate at the same layer, and the check does not
add it, so we added it here:

.. list-table::
   :header-rows: 1

   * - diodes
     - partition input, worst
     - gate driven by a partition, worst
   * - placed
     - ``u_partition_1/sweep_start``, 2.0 + 70.4 of 200
     - ``wire4996/A``, 47.6 of 200
   * - removed
     - ``u_partition_3/scan_in[1]``, 179.8 + 16.8 of 200
     - ``_11906_/A``, 71.3 of 200

So without diodes every boundary pin passes, the worst at 98% of the limit once the
partition's own metal is counted. The partition's own share is largest at ``sweep_start``
(12.72 um2 of wire over a gate of 0.1807 um2, a ratio of 70.4, or 35% of the limit), which
sets the repair's ratio margin below.

Flow change
-----------

- ``flow/rast_top/boundary_antennas.tcl`` is removed, and ``PRE_GLOBAL_ROUTE_TCL`` is
  ``route_adjust.tcl``, which it used to source at its end.
- ``flow/rast_top/global_route.tcl`` runs the flow's antenna repair after the routed timing
  repair, as the stock global-route step does. That is ``repair_antennas -iterations
  $MAX_REPAIR_ANTENNAS_ITER_GRT`` (5), then ``check_placement`` and ``check_antennas`` into
  ``grt_antennas.log``. The project's step had left it out, so release 1.0 repaired antennas
  only after detailed routing (49 violations, 67 diodes, then 2 and 3).
- The repair keeps a ratio margin of 40% (``RAST_ANTENNA_RATIO_MARGIN``), over the 35% that
  the partition's own metal can add at an input.

Global route
------------

We ran the project's global-route step (``make
$TOP_WORK/results/ihp-sg13g2/rast_top/base/5_1_grt.odb``) with the changed flow in a work
folder of its own, on three threads, with the partition's views written anew by ``make
top-partition-views`` from the release's routed partition. The step started from the
release's ``4_cts.odb`` with the new abstract's areas set on its ``rast_partition`` master.
A flow from synthesis reaches the same state, because nothing before global routing reads
antenna areas and the two abstracts differ in nothing else. The step's ``clock_leaves``
moves were the same 98 as the release's.

The first attempt stopped in the antenna repair with ``[ERROR GRT-0232] Routing congestion
too high``, because ``repair_antennas`` clears the router's congestion allowance unless it
is given ``-allow_congestion`` itself. The step now passes it. The second attempt
took 9.5 minutes.

.. code-block:: text

   [INFO GRT-0012] Found 72 antenna violations.
   [INFO GRT-0302] Inserted 44 jumpers for 42 nets.
   [INFO GRT-0012] Found 31 antenna violations.
   [INFO GRT-0015] Inserted 37 diodes.
   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0302] Inserted 6 jumpers for 6 nets.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The repair counts violations with the 40% margin, and ``check_antennas`` after it counts them
against the kit's limits.

.. list-table::
   :header-rows: 1

   * - at ``5_1_grt``
     - release 1.0
     - changed flow
   * - boundary diodes
     - 348
     - 0
   * - diodes and jumpers from the antenna repair
     - none (no repair at this step)
     - 38 diodes, 50 jumpers
   * - antenna violations after the step
     - not checked at this step (49 after detailed routing)
     - 0
   * - instances
     - 17,623
     - 17,293
   * - overflow after the first global route (H / V / total)
     - 6 / 7 / 97
     - 7 / 5 / 96
   * - wire length after the first global route
     - 1,494,813 um
     - 1,495,116 um
   * - buffers from the routed ``repair_design``
     - 708 in 333 nets
     - 716 in 334 nets
   * - hold endpoints before repair, worst
     - 118, -0.307 ns
     - 102, -0.103 ns
   * - cells named ``hold*``
     - 357
     - 329
   * - worst setup slack, TNS (``5_global_route.rpt``)
     - 0.39 ns, 0
     - 0.24 ns, 0
   * - shortest ``clk_core`` period
     - 9.32 ns
     - 9.47 ns
   * - worst hold slack
     - 0.10 ns
     - 0.10 ns
   * - max slew slack, max capacitance slack
     - 0.187, 0.043
     - 0.276, 0.048

Both steps ended their incremental routes with congestion left to the detailed router
(``GRT-0115``), as the release's step is meant to. The worst setup path of the changed flow
runs from ``u_stream.u_fifo.u_read.u_write_alive_sync.data_out`` into the FIFO macro
``u_stream.u_fifo.u_memory.u_macro``. Why it lost 0.15 ns against the release was not
traced.

Detailed route
--------------

We continued the run through the flow's detailed-route step (``do-5_2_route``, four threads,
42 minutes against the release's 33 on eight). Its antenna repair after
detailed routing had less to do than the release's:

.. list-table::
   :header-rows: 1

   * - at ``5_2_route``
     - release 1.0
     - changed flow
   * - violations found after each detailed route
     - 49, 2, 0
     - 27, 1, 0
   * - diodes inserted after detailed routing
     - 67 + 3
     - 30 + 1
   * - diodes in the routed database
     - 418 (348 boundary, 70 repair)
     - 69, with 50 jumpers
   * - instances
     - 17,693
     - 17,324
   * - DRC violations left, antenna violations
     - 0, 0
     - 0, 0
   * - wire length
     - 1,179,185 um
     - 1,185,298 um

On the changed flow's routed database the worst partition input reads 141.6 of 200
(``u_partition_0/scan_in[0]``), 153.2 with the partition's own metal added, and the worst
gate that a partition drives reads 69.8.

The stricter deck on the new top
--------------------------------

The top's GDS of the make signoff at commit 8e98c43, which has no boundary diodes, went
through the kit's antenna deck in the stricter form that does not count a diffusion joined
only through a higher metal (two threads, 15 minutes). It reported two gates, both inside a
partition:

.. list-table::
   :header-rows: 1

   * - gate
     - Metal4 ratio
     - cumulative ratio from Metal4 up
     - at release 1.0
   * - ``u_partition_0``, inside the outline of ``g_macro[3]``
     - 188.4
     - 211.3
     - the same
   * - ``u_partition_3/u_scan_in_buffer_1/A``, the buffer behind ``scan_in[1]``
     - 177.2
     - 202.7
     - covered by a boundary diode

Both lie under the ratio of 220 that may stand against the kit's limit of 200, and sign-off's
antenna check passed. The second is the partition input that came closest to the limit in the
check above, where the partition's own metal was added by hand. The repair after global
routing keeps its 40% margin, but the repairs after detailed routing and the final check run
without one and cannot see the partition's own metal. So the margin did not hold this pin
under the limit once the detailed route had drawn its wires. A margin in the repairs after
detailed routing, or a diode kept at the scan inputs, would be the next step. Neither was
tried.

What was not checked
--------------------

- The stricter deck was run on the top's GDS of release 1.0 and of 8e98c43 only, not on
  the ECO build's.
- ``check_antennas`` ignores the partial metal areas, so the partition's own metal behind an
  input counts only through the ratio margin, and only at the global-route repair. The
  repair after detailed routing and the final ``check_antennas`` run without a margin.
- ``ANTENNAMAXAREACAR`` (the partition's own worst ratio at each pin) is not written.
- The gate and diffusion areas are given on the pin's layer and not layer by layer. A gate
  that joins the pin only through a higher layer inside is counted from the pin's layer on,
  which errs on the safe side, and diffusion that joins that way is left out.
- Timing after detailed routing, fill, the GDS and sign-off were not run for the changed
  flow. The run ends at ``5_2_route.odb``.
- The top flow was not run from synthesis with the changed abstract. A run was started and
  stopped during placement to free the cores, and the global-route step started from the
  release's ``4_cts.odb`` as described above.
- ``make handoff`` was not run. The top's abstract was written by ``physical.tcl`` alone
  into the build folder, from the release's top database, whose partition master has no
  areas. The partition's hand-off abstract comes from ``partition_views.tcl``, which was run.
