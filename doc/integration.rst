Saaremaa-RAST integration notes
===============================

Saaremaa-RAST is one hard block of the waveform monitor chip. It sits between
the video front end on its west side and the display controller on its east
side, with the AHB-Lite fabric to the south. It is delivered as ``rast_top``,
a block of 4,359.84 x 2,723.70 um that contains four instances of the hardened
``rast_partition`` and 17 two-port SRAMs (the input FIFO in the top and four
raster macros in each partition).

Two builds are handed over. The frozen build is made on the kit as released,
and the ECO build re-closes the same databases on the kit's late update. The
chip must take every view from one build and use the kit that goes with it.
What is seen at the ports and registers is specified in "Saaremaa-RAST
interface". These notes cover what the chip needs to place, power, time and
test the block.

Layers and outline
------------------

The block routes Metal1 to TopMetal1 and draws no shape on TopMetal2, which
belongs to the chip (``make check-topmetal2`` on both GDS). TopMetal1 carries
the block's supply straps and also signal wires of the top, so the chip must
not route on TopMetal1 over the block. The abstract closes Metal1 to Metal5
over the whole outline, and TopMetal1 everywhere except over the supply pins.

A few shapes reach past the outline. On the south edge the ends of the
TopMetal1 straps and their via stacks reach 0.63 um below it, and on the west
and east edges the n-well of the edge rows reaches 0.24 um past it (measured
on the GDS of both builds of release 1.1 by ``make handoff``). The abstract's blockages include
the overhang on the routing layers. The n-well is not in the LEF, so the
chip's placement halo around the block must cover it.

Antennas
--------

Each abstract gives every signal pin its antenna areas, taken from the routed
database by ``flow/common/pin_antennas.tcl``: ``ANTENNAGATEAREA`` for the gates
on the pin's net inside the block, ``ANTENNADIFFAREA`` for its drivers and
diodes, and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each
layer. The top's seven unread inputs (``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hwdata[31:28]``) have no gate area. An output whose driver reaches the
pin only through a higher layer inside the block has no diffusion area, so the
chip's check treats the wire on it as unprotected. OpenROAD's
``check_antennas`` reads only the gate and diffusion areas of a block pin, so
the chip should keep some ratio margin on nets into the block. The top flow
builds on the partition's abstract in the same way and repairs the antennas
after global routing with a margin of 40% (``runs/antenna.rst``).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
connected to ``VDD`` inside the block. The supply pins are north-south TopMetal1
shapes 2.2 um wide, with short east-west joins (8.04 x 2.2 um) in the horizontal
channel. In the abstract of release 1.1 (``make handoff`` on the make signoff run
at commit 13daa20: 410 ``VDD`` and 402 ``VSS`` shapes in both builds) they are:

- the top's own straps in the west strip, every 23.36 um for each net with
  ``VSS`` halfway between the ``VDD`` straps, and one strap of each net in the
  vertical channel, all over the full height
- short straps of both nets across the horizontal channel, at the strip's
  pitch
- the partitions' straps over the full partition height, every 70.08 um for
  each net with ``VSS`` halfway, the first ``VDD`` strap 22.56 um from each
  side edge of a partition

The partitions' straps lie on the block's own supply nets with nothing above
them, so the abstract lists them as pins of ``rast_top`` too. The chip's
TopMetal2 straps run east-west and cross all of these pins. A 2.2 um strap
takes one column of TopVia2 (0.9 um cut with 0.5 um enclosure). The chip should
place a TopVia2 at every crossing of a TopMetal2 strap with a pin of its net,
over the partitions as well, because each partition is analysed fed at its
straps along their whole length.

Static IR drop
~~~~~~~~~~~~~~

The specification's static IR limit of 2% per rail holds for the block as a
whole, counted from its TopMetal1 pins. The drops of the two levels add, so
the limit is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share per rail
     - counted from
     - counted to
   * - ``rast_partition``
     - 1.0%
     - its TopMetal1 straps
     - its cells and SRAM pins
   * - ``rast_top``
     - 1.0%
     - its TopMetal1 pins
     - the partition pins, its own cells and the FIFO

The drop in the chip's TopMetal2 grid and in the TopVia2 cuts lies above the
block's pins and is the chip's own. A TopVia2 that the chip lands on a
partition strap only lowers the top's share.

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR applies to the chip's TopMetal2 over the block. Where
two TopMetal2 lines run side by side for more than 50 um and either of them is
wider than 5 um, they must be at least 5 um apart. This holds for power straps
and rings too. The block adds no TopMetal2 shape, so every line the rule sees
over the block is the chip's, and the rule is checked in the chip's GDS. Straps
no wider than 5 um are outside the rule. A pair of wider ``VDD`` and ``VSS``
straps needs 5 um between them over their common length.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - pin
   * - ``clk_core``
     - 103 MHz (9.708 ns)
     - 25 MHz (40 ns)
     - north edge, end of the vertical channel
   * - ``clk_vid``
     - 74.25 MHz (13.468 ns)
     - 25 MHz (40 ns)
     - west edge
   * - ``clk_fab``
     - 50 MHz (20.0 ns)
     - 25 MHz (40 ns)
     - south edge

The three clocks are asynchronous to each other, and the block needs no phase
relation between them. Every port is sampled and driven on the rising edge of
its clock. The specification holds the insertion delay inside the block to
5.1 ns. On the layouts of release 1.1 (make signoff at commit 13daa20) ``make
insertion`` measured at most 3.680 ns on ``clk_core``, 1.720 ns on ``clk_vid`` and
1.520 ns on ``clk_fab`` at the slow corner in the frozen build, and 3.817, 1.974 and
1.580 ns in the ECO build. The Liberty views carry the insertion in their arcs.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_core_n``
     - ``clk_core``, the top's core logic and all four partitions
     - 200 ns
   * - ``rst_vid_n``
     - ``clk_vid``, the FIFO write side
     - 200 ns
   * - ``rst_fab_n``
     - ``clk_fab``, the AHB-Lite registers
     - 200 ns

The resets are active low, asserted asynchronously and released inside the
block by a two-stage synchronizer in each domain. Each partition synchronizes
``rst_core_n`` again for itself. They can be asserted alone and in any order,
with every clock running, with the effects given in "Saaremaa-RAST interface", section Resets. After a
core reset ``disp_ready`` stays low until the raster clear has ended, at most
2,500 core cycles after release. A reset pin has no clock in the constraints.
Its wire to the first synchronizer stage is held under the period of its
domain, so the chip does not time the release against a clock edge.

Port timing
-----------

The block is closed against the budgets below, each the delay outside the
block, with an ``sg13g2_buf_4`` driving every input and 10 fF on every output.
The minimum delays outside are 0 ns, so the block meets hold at its pins on
its own. The chip must meet these budgets at the block's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``vid_valid``, ``vid_y``, ``vid_c``, ``vid_line_start``,
       ``vid_field_start``, ``vid_field``
     - ``clk_vid``
     - 6.1 ns
     -
   * - ``disp_req``, ``disp_addr``
     - ``clk_core``
     - 3.9 ns
     -
   * - ``disp_ready``, ``disp_valid``, ``disp_data``
     - ``clk_core``
     -
     - 3.9 ns
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``clk_fab``
     - 10 ns
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``clk_fab``
     -
     - 10 ns
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 2.0 ns, 10 ns in shift
     - 2.0 ns, 10 ns in shift
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_vid``
     - 2.0 ns, 10 ns in shift
     - 2.0 ns, 10 ns in shift
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 2.0 ns, 10 ns in shift
     - 2.0 ns, 10 ns in shift

A budget counts from the mean arrival of its clock at the block's own
registers, not from the clock pin. It therefore assumes that the chip's flop
at the far end is clocked together with those registers, about the insertion
delay after the edge at the block's clock pin. The block's own hand-off SDC
names, for each clock, the register clock pin nearest that mean as the
reference of its port delays. The chip-level SDC counts the same delays from
the clock pin, and the Liberty views carry the insertion in their arcs and
clock tree paths (section Hand-off views).

The display controller reads in a fixed window. A request is accepted at an
edge where ``disp_req`` and ``disp_ready`` were both high, and its word is
valid on ``disp_data`` with ``disp_valid`` for sampling 8 cycles later, against
the 9 that the chip allows. A request can be accepted every cycle.

Pin order
---------

All signal pins lie on the outline. The table is taken from the pin order file
of release 1.1 (the same in both builds, and as in release 1.0), in which each pin is listed with its edge, layer,
position and direction. A position is the pin's centre along its edge,
measured from the south-west corner of the block. Every pin is 0.24 um wide and
0.96 um deep. Buses run from bit 0 upwards in the order given.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order of position
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - west
     - ``clk_vid``, ``rst_vid_n``, ``vid_c[0:9]``, ``vid_field``,
       ``vid_field_start``, ``vid_line_start``, ``vid_valid``, ``vid_y[0:9]``
     - Metal3
     - 1,309.56
     - 1,414.56
     - 4.20
   * - north, strip
     - ``scan_en``, ``test_mode``, ``scan_in[0:11]``, ``scan_out[0:11]``
     - Metal2
     - 170.40
     - 290.40
     - 4.80
   * - north, vertical channel
     - ``clk_core``, ``rst_core_n``
     - Metal2
     - 2,409.12
     - 2,411.52
     - 2.40
   * - east, horizontal channel
     - ``disp_addr[0:13]``, ``disp_data[0:31]``, ``disp_ready``,
       ``disp_req``, ``disp_valid``
     - Metal3 and Metal5 in turn, from Metal3
     - 1,351.98
     - 1,372.14
     - 0.42
   * - south, strip
     - ``clk_fab``, ``rst_fab_n``, ``ahb_haddr[0:11]``,
       ``ahb_hrdata[0:31]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize[0:2]``,
       ``ahb_htrans[0:1]``, ``ahb_hwdata[0:31]``, ``ahb_hwrite``
     - Metal2
     - 42.72
     - 418.56
     - 4.32

The east pins fill the 24.78 um mouth of the horizontal channel between the
two eastern partitions, which is why they alternate between Metal3 and Metal5
on the 0.42 um track pitch.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use, and the functional
SDC holds them there. In the ``shift`` mode both are 1, all three clocks run at
40 ns and the tester holds the resets released. The clock gates are open while
``scan_en`` is 1 and follow their enables in capture. ``test_mode`` bypasses
the reset synchronizers, so the resets act directly and the tester changes
them only between patterns.

The block is full scan with one chain set per clock domain, so no chain
crosses a domain. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i,
which shifts on its own domain's clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - registers
     - scan flops a chain
   * - 0 to 7
     - ``clk_core``
     - partition i on chains 2i and 2i+1
     - 1,388
   * - 8, 9
     - ``clk_core``
     - top stream, sequencer, readout and FIFO read side
     - 743, 742
   * - 10
     - ``clk_vid``
     - FIFO write side and overflow counter
     - 237
   * - 11
     - ``clk_fab``
     - AHB-Lite registers and counter snapshots
     - 539

The counts are from ``make scan-sim`` on the netlists of release 1.1 (make signoff
at commit 13daa20, both builds alike: 13,365 scan flops, none off a chain). The domains are asynchronous, and a crossing clocked
at both ends in one capture has no defined value, so capture pulses one
domain's clock at a time. The scan simulation captures on ``clk_core``, then
``clk_vid``, then ``clk_fab``. The SRAM BIST ports are tied inactive inside the
block and are not brought out, so memory test is provided outside the block.

Hand-off views
--------------

``make handoff`` writes the views of both builds from their final databases
and rebuilds nothing. The frozen build is read from ``build/part`` and
``build/top`` with the partition views that the top was built with
(``build/top/views``). The ECO build is read from ``build/eco/part``,
``build/eco/top`` and ``build/eco/top/views``, with the updated kit in
``build/eco/kit``. A missing database, GDS, sign-off configuration, SDC or kit
file stops the target with a list of what is missing. When neither ECO
database exists the target says so and writes the frozen build alone. The top
must have been built with the partition that is handed off, so the database in
its views folder must equal the partition's final database.

The views go to ``build/handoff/frozen`` and ``build/handoff/eco``
(``HANDOFF_OUT`` moves them), one folder for each level. ``sources.csv`` in
each build folder gives every file with what it was made from, including the
first digits of the database's sha256.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - copy of the final GDS. The top's holds the partitions and all 17 SRAMs
       merged
   * - ``NAME.lef``
     - abstract. The top's is written by ``write_abstract_lef
       -bloat_occupied_layers`` with the supply pins and TopMetal1 blockage
       described above, the blockage kept 1.64 um clear of each pin. The
       partition's is written by ``flow/rast_top/partition_views.tcl``, which
       also makes the one the top is built with, and leaves TopMetal1 open
       between its straps. Both carry antenna areas for every signal pin
       (see Antennas below)
   * - ``NAME_CORNER.lib``
     - timing model by ``write_timing_model`` on the routed database and that
       corner's SPEF, one corner a session. The functional constraints are read
       without ``set_driving_cell``, which the model would otherwise count into
       every arc, and with the test controls free, so the scan arcs are
       modelled too. The top's model takes the partition's model of the same
       corner
   * - ``rast_top_CORNER_min.lib``
     - the top's model with the earliest clock-to-output arrivals, for hold.
       A chip reads it with ``read_liberty -min`` beside the max view
   * - ``NAME.v``
     - functional netlist without supply pins and without the cells that have
       no signal pin (fill). For simulation, timing with the SPEF and
       equivalence
   * - ``NAME.pg.v``
     - netlist with ``VDD`` and ``VSS`` and every instance, fill included. For
       LVS and power work. The fill cells are empty subcircuits in the kit's CDL.
       It is the netlist that sign-off's LVS compared (see below)
   * - ``NAME_CORNER.spef``
     - parasitics of the level's own nets
   * - ``NAME_MODE.sdc``
     - constraints of each mode in the level's sign-off configuration
       (``func`` and ``shift``), written by ``write_sdc``. They need the
       level's netlist
   * - ``rast_top_MODE_chip.sdc``
     - chip-level constraints of each mode of the top, for timing the block by
       its abstract and Liberty view alone (see below)
   * - ``NAME_pins.csv``
     - signal pins with edge, layer, position in um and direction

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM view
     - capacitance
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 of nominal
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's only fast SRAM view)
     - 0.88 of nominal

The SPEF is sign-off's own where an earlier run of the level's own sign-off
configuration in ``build/signoff`` was made on exactly this database (its
report lists the database's sha256) and passed its parasitics check. An ECO
configuration also lists the frozen database it starts from, so its runs never
serve the frozen build. Otherwise it is extracted with the kit's
rules (the updated rules for the ECO build) and the capacitance factors above.
Sign-off writes the factor into the ``C_UNIT`` line (1.12 PF at the slow
corner), so a reader must apply the unit, as OpenSTA does. The top's SPEF
holds the top's nets alone. For flat timing, link ``rast_top.v`` with
``rast_partition.v`` and read the partition's SPEF once for each instance
with ``-path u_partition_0`` to ``u_partition_3``.

The SDC is read from ``constraints/`` on the routed database with the clock
tree marked as built and every corner loaded, then written out. It needs none
of the project's Tcl. Its port delays name a register clock pin as reference,
chosen to be right at every corner, and the test controls are set by case
analysis in each mode. Because that pin exists only in the netlist, the SDC
cannot be read against the abstract.

The chip-level SDC of the top is generated from the written SDC of the same
mode by ``flow/handoff/constraints.tcl``. It keeps the clocks with their
periods and setup and hold uncertainty, the case analysis of the test controls
and every port delay, with the reference pin removed so that the delay counts
from the clock at the port. It drops ``current_design``, the propagated-clock
setting, the driving cells and loads, the derates and the exceptions (resets
and clock crossings), which are either the chip's own or inside the block. A
command that is neither kept nor dropped by name, or a reference to a pin that
is left in a kept command, stops the target.

The block counted each budget from the mean clock arrival at its port
registers, and the Liberty arcs contain the block's clock tree up to those
registers, so the budget holds as the block closed it when the chip clocks the
flop at the far end of a port about one insertion delay after the edge at the
block's clock pin. With ideal clocks OpenSTA times a macro pin against the
clock edge less the macro's clock tree path (the minimum for setup, the maximum
for hold), which is close to that assumption. It is optimistic by up to the
skew of the block's own tree at its registers, which the chip's sign-off must
allow for: the ``clk_core`` clock tree path of the frozen build's fast view of
release 1.1 spans 0.795 to 1.628 ns (section Chip-level read).

After writing, ``make handoff`` reads every view back with the tool that uses
it, and any error or warning fails the target:

- OpenROAD reads each abstract on the kit's technology LEF. Its signal pins
  must match the pin order file in edge, layer, position and direction, and
  its supply pins must lie on TopMetal1 alone.
- OpenROAD reads each Liberty view. The cell must have the abstract's signal
  pins and timing arcs.
- OpenSTA links the functional netlist on the kit's Liberty (and the
  partition's for the top), with the ports of the pin order file, reads the
  SPEF of every corner, in which every driver with a load must be annotated,
  and reads the SDC of each mode.
- OpenROAD links the supply netlist to the LEF masters, and every supply pin
  must be on ``VDD`` or ``VSS`` as its type says.
- KLayout reads the GDS. It must have one top cell of the level's name, every
  master placed in it must have layout, and every routing layer must lie
  within the abstract. The overhang past the outline is printed.
- The supply netlist is compared with the database that sign-off's LVS
  compared with the GDS (section Netlist and LVS).
- The top is read as a chip reads a hard macro (section Chip-level read).

Read-back of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

These are the views of release 1.1. ``make handoff-frozen
HANDOFF_OUT=/var/cache/rel13-handoff HANDOFF_CPUS=0-3`` (02:26 to 02:36) and then ``make
handoff-eco`` with the same folder on cores 8 to 11 (03:07 to 03:14) ran on the databases of the
make signoff run at commit 13daa20 (both levels, frozen and ECO build), each after the sign-off
runs of its build had passed. Both ended with status 0, wrote every view of both builds and both
levels, and read each one back, the chip-level read included.

.. list-table::
   :header-rows: 1

   * - read back
     - frozen ``rast_partition``
     - frozen ``rast_top``
     - ECO ``rast_partition``
     - ECO ``rast_top``
   * - database (sha256)
     - e8b03e955bdb
     - 698e7c951887
     - 9901214a83d0
     - e048ab4f1de6
   * - abstract and pin order
     - 88 signal pins
     - 191 signal pins; 410 ``VDD`` and 402 ``VSS`` TopMetal1 pin shapes, TopMetal1
       blockage in 1,003 rectangles
     - 88 signal pins
     - 191 signal pins; 410 and 402 pin shapes, 1,003 blockage rectangles
   * - Liberty, each corner
     - 128 arc sets
     - 291 arc sets, and as many in each min view
     - 128 arc sets
     - 291 arc sets, and as many in each min view
   * - SPEF, each corner
     - every loaded driver annotated, 295 without loads
     - every loaded driver annotated, 245 without loads
     - every loaded driver annotated, 295 without loads
     - every loaded driver annotated, 245 without loads
   * - SDC
     - ``func`` and ``shift`` read
     - ``func`` and ``shift`` read; both chip-level SDCs, 377 commands each
     - ``func`` and ``shift`` read
     - ``func`` and ``shift`` read; both chip-level SDCs, 377 commands each
   * - supply netlist
     - 326,484 instances
     - 234,449 instances
     - 324,781 instances
     - 232,634 instances
   * - GDS
     - nothing past the outline
     - 0.63 um south (TopMetal1), 0.24 um west and east
     - nothing past the outline
     - 0.63 um south (TopMetal1), 0.24 um west and east

Every SPEF came from the sign-off run of its build and level (all four SIGNOFF PASS), as
the ``sources.csv`` of each build says. The pin-order files of the two builds are equal,
byte for byte, at both levels, and equal those of release 1.0 (``cmp``).

Netlist and LVS
~~~~~~~~~~~~~~~

Sign-off's LVS extracts the GDS and compares every pin of every instance, and
every port, with the level's routed database as sign-off exports it into its
run folder (``layout/final.odb``). ``NAME.pg.v`` is written from the same
database, not copied from the run, and ``make handoff`` holds it to what LVS
compared. It takes the latest run of the level's own sign-off configuration
whose LVS passed on this database (matched by sha256), links ``NAME.pg.v`` to
the LEF masters, and compares instances with their masters, the net on every
instance pin (``VDD`` and ``VSS`` included) and the ports with the run's
exported database, after dropping the escape characters from names. Nets are also compared as
the groups of pins they join. A difference, or no sign-off run whose LVS passed
on the database, stops the target.

In release 1.1 the supply netlists of both builds and both levels equal the
databases of their passing LVS runs (``make handoff`` above). The functional netlists
``NAME.v`` are byte for byte those that sign-off wrote from the same databases for its
netlist checks (``cmp`` with ``layout/final.v`` of each sign-off run).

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
     - 234,449
     - 526,422
     - 193
     - compared 234,449 instances and 193 ports
   * - ``rast_top``
     - ECO
     - 232,634
     - 522,882
     - 193
     - compared 232,634 instances and 193 ports

Chip-level read
~~~~~~~~~~~~~~~

``make handoff`` also reads the top's views of each build as a chip flow reads
a hard macro (``flow/handoff/chip_read.tcl``), in a fresh OpenROAD session for
each mode at the slow and at the fast corner. The session reads the kit's technology and
cell LEF (the late update's for the ECO build), the top's abstract, the top's
Liberty views of that corner (the min view with ``-min``) and the kit's cell
Liberty. A wrapper
(``rast_chip``) brings every signal pin of the abstract out to a port of the
same name. The macro is placed with 100 um of die around it, the ports are
placed on the die edge, and the global router connects them to the macro pins.

The wrapper is timed in each mode with the top's chip-level SDC of that mode,
which is run one command at a time. Any command that fails, and any warning,
stops the read. The clocks are ideal at the wrapper's ports. An
``sg13g2_buf_4`` drives every input and 10 fF loads every output, standing in
for the chip's cells, and no derate is applied. Every signal port other than
the clocks, resets and test controls must belong to one of the port groups
below, and the worst setup path through each port must start and end on the
group's clock.

Nine pins have no arc in the model, because the block never reads
``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:28]`` and ties
``ahb_hreadyout`` and ``ahb_hresp``. Any other pin without an arc fails the
read, and so do a pin without slack and a negative slack.

The read also checks the top's clock tree paths in its Liberty view. For every
clock and edge the maximum must not lie below the minimum, because OpenSTA
takes the values as they stand.

Worst slack per port group in the functional mode, in ns, from ``make handoff`` on the
make signoff run at commit 13daa20 (release 1.1, section Read-back of release 1.1). Both
builds passed the read:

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
     - +5.129
     - +0.443
     - +6.210
     - +0.166
   * - display inputs
     - ``clk_core``
     - 3.9
     - +2.378
     - +1.521
     - +4.427
     - +0.587
   * - display outputs
     - ``clk_core``
     - 3.9
     - +3.934
     - +1.686
     - +5.019
     - +0.696
   * - AHB-Lite inputs
     - ``clk_fab``
     - 10.0
     - +6.952
     - +0.410
     - +8.494
     - +0.155
   * - AHB-Lite outputs
     - ``clk_fab``
     - 10.0
     - +5.593
     - +0.921
     - +8.001
     - +0.309
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 2.0
     - +2.844
     - +1.857
     - +5.715
     - +0.771
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_vid``
     - 2.0
     - +9.474
     - +1.372
     - +10.366
     - +0.595
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 2.0
     - +15.573
     - +1.288
     - +16.682
     - +0.540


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
     - +5.104
     - +0.534
     - +6.239
     - +0.192
   * - display inputs
     - ``clk_core``
     - 3.9
     - +2.249
     - +1.340
     - +4.381
     - +0.561
   * - display outputs
     - ``clk_core``
     - 3.9
     - +3.730
     - +1.667
     - +4.973
     - +0.680
   * - AHB-Lite inputs
     - ``clk_fab``
     - 10.0
     - +6.793
     - +0.416
     - +8.458
     - +0.150
   * - AHB-Lite outputs
     - ``clk_fab``
     - 10.0
     - +6.014
     - +0.858
     - +8.134
     - +0.287
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk_core``
     - 2.0
     - +2.810
     - +1.803
     - +5.705
     - +0.762
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_vid``
     - 2.0
     - +9.391
     - +1.444
     - +10.352
     - +0.592
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_fab``
     - 2.0
     - +15.692
     - +1.271
     - +16.713
     - +0.498

In the ``shift`` mode the hold slack of every group is the functional one, and
setup is at least +24.194 ns (the ``clk_core`` scan ports of the ECO build at
the slow corner).

The clock tree paths in the views of release 1.1 (``clk_core``, rise, ns):

.. list-table::
   :header-rows: 1

   * - build
     - slow
     - fast
   * - frozen
     - 1.835 to 3.638
     - 0.795 to 1.628
   * - ECO
     - 1.866 to 3.740
     - 0.808 to 1.691

A budget counts from the mean ``clk_core`` arrival at the top's registers, so the chip must
clock the flops at the far end of the display ports about one insertion delay after the edge
at the block's pin, as the budgets assume (section Port timing). A flat session on the
layouts of release 1.0 showed a hold miss of about 1 ns from the display inputs where the far
end is clocked at the pin instead (``runs/integration_history.rst``).

Not checked:

- LVS with a separate tool on ``NAME.pg.v`` against the GDS. The netlist is
  compared with the database that sign-off's LVS passed, not extracted again.
- A detailed router or a supply grid generator reading the abstract. Only the
  global router connects the wrapper's ports to the macro pins.
- The chip-level read of the partition's views.
- Antenna ratios that the partial metal areas decide. OpenROAD's
  ``check_antennas`` reads only the gate and diffusion areas of a block pin.
- The chip's own check of the overhang against its placement halo; the n-well
  overhang is not in the LEF.

ECO build
---------

After sign-off the foundry bans five cells and raises the capacitance per
unit length of Metal1 to Metal5 by 10%. The ECO build re-closes both levels
under that update, starting from the frozen databases ("Saaremaa-RAST plan",
section Late kit update).

What changes:

- Every instance of ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
  ``sg13g2_buf_1`` and ``sg13g2_inv_1`` is swapped for a legal cell of the
  same function. The fifth banned cell, ``sg13g2_sdfbbp_1``, is not used in
  the design.
- Paths, slews and loads that the added capacitance breaks are repaired by
  resizing and buffering, and the changed nets are routed again.
- The netlists, timing models, SPEF and GDS are new, and the SPEF is
  extracted with the updated rules.

What stays:

- the outline and the pins, with the same names, edges, layers and positions
- the SRAMs and the partitions, none of them moved
- at least 95% of the other standard-cell instances at their frozen master
  and location
- the constraints, modes and port budgets, and the limits the build is held
  to

The chip must time the ECO build with its own wires extracted on the updated
rules as well, because the capacitance change applies to the chip's Metal1 to
Metal5 too.

What the ECO changed (``make signoff`` at commit 13daa20, release 1.1, ``runs/eco.rst``):

- Partition: 2,362 ``sg13g2_buf_1`` and 1,109 ``sg13g2_inv_1`` became
  ``sg13g2_buf_2`` and ``sg13g2_inv_2`` in place, repair added 3 cells, 1,153
  swapped cells moved by a site or so into a neighbour's, and 5,018 nets were
  routed again. All 17,382 other standard-cell instances kept their master and
  location. Setup at the slow corner on the updated kit went from -0.085 ns
  (frozen) to +0.150 ns in the ECO's own timing; sign-off gives +0.149 ns setup
  and +0.102 ns hold.
- Top: 1,672 ``sg13g2_buf_1`` and 1,773 ``sg13g2_inv_1`` were swapped or resized,
  1,401 cells moved, and every signal net was routed again in the first round;
  a second round of timing repair added 3 cells and resized 1, and routed the
  8 nets it touched incrementally; the third changed nothing. 14,023 of the 14,029
  other standard-cell instances kept their master and location. Slow-corner setup
  went from -1.471 ns (frozen, on the updated kit) to +0.064 ns in the ECO's own
  timing; sign-off gives +0.651 ns setup and +0.030 ns hold, and flat timing across
  both levels +0.233 ns and +0.119 ns.
- Neither level's pins, outline, macros or supply straps moved (sign-off's
  ``frozen`` check: 0 changes to ports, logic, pins, pin order and outline), so
  the abstracts and pin orders of the two builds agree.
