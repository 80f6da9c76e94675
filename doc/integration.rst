Saaremaa-RAST integration notes
===============================

Saaremaa-RAST is one hard block of the waveform monitor chip, placed between
the video front end on its west side and the display controller on its east
side, with the AHB-Lite fabric to the south. It is delivered as ``rast_top``,
which contains four instances of the hardened ``rast_partition``. Two builds
are handed over. The frozen build is made on the kit as released, and the
ECO build re-closes the same databases on the kit's late update. The chip
must take every view from one build and use the kit that goes with it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``rast_top`` with the partitions and all 17 SRAM macros merged
   * - LEF
     - abstract of ``rast_top``, with pins, obstructions and the TopMetal1
       supply pins
   * - Liberty
     - one file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C),
       fast (1.32 V, -40 C)
   * - netlist
     - Verilog of ``rast_top`` and ``rast_partition`` after routing, with scan
       chains
   * - SPEF
     - extracted parasitics for each RC corner
   * - SDC
     - one per mode, ``func`` and ``shift``
   * - pin order
     - every port with its edge, layer and position

The ports, registers and behaviour are given in the interface specification
("Saaremaa-RAST interface").

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west
     - ``clk_vid``, ``rst_vid_n``, ``vid_valid``, ``vid_y[9:0]``,
       ``vid_c[9:0]``, ``vid_line_start``, ``vid_field_start``, ``vid_field``
     - across the input FIFO, centred on the horizontal channel
   * - east
     - ``disp_req``, ``disp_addr[13:0]``, ``disp_ready``, ``disp_valid``,
       ``disp_data[31:0]``
     - at the end of the horizontal channel, on Metal3 and Metal5
   * - south
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``
     - along the west strip
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - along the west strip
   * - north
     - ``clk_core``, ``rst_core_n``
     - at the end of the vertical channel

Exact positions and layers are in the LEF and the pin order file.

Layers and supply
-----------------

The block routes Metal1 to TopMetal1. TopMetal2 belongs to the chip, and the
block draws no TopMetal2 shape, so the chip's TopMetal2 grid and its TM2.bR
spacing are checked at chip level. The supply pins are the north-south
TopMetal1 straps of ``VDD`` and ``VSS``, which the chip grid reaches from
TopMetal2. There is one supply pair, and the SRAM array supply is connected
to ``VDD`` inside the block.

The specification allows 2% static IR drop per rail, counted from the
block's TopMetal1 pins. It is shared as 1.0% in the top and 1.0% in the
partitions, since their drops add. The drop of the chip grid above those pins
is not part of this budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
   * - ``clk_core``
     - 103 MHz (9.708 ns)
     - 25 MHz (40 ns)
   * - ``clk_vid``
     - 74.25 MHz (13.468 ns)
     - 25 MHz (40 ns)
   * - ``clk_fab``
     - 50 MHz (20.0 ns)
     - 25 MHz (40 ns)

The three clocks are asynchronous to each other, and the block needs no phase
relation between them. The insertion delay inside the block is held to
5.1 ns at most, and the Liberty views carry it for balancing against the
front end and display controller.

``rst_core_n``, ``rst_vid_n`` and ``rst_fab_n`` are active low, asserted
asynchronously and released inside the block by a synchronizer in each
domain. Each must be held low for at least 200 ns. They can be asserted in any
order and alone. After a core reset the raster is cleared, and ``disp_ready``
stays low until the clear ends, at most 2,500 core cycles after release.

Port timing
-----------

The block is closed against the budgets below, with an ``sg13g2_buf_4``
driver on every input and 10 fF on every output. The chip must meet them at
the block's pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``vid_*``
     - ``clk_vid``
     - 6.1 ns input
   * - ``disp_*``
     - ``clk_core``
     - 3.9 ns input and output
   * - ``ahb_*``
     - ``clk_fab``
     - 10 ns input and output

The display controller reads in a fixed window. A request is accepted at an
edge where ``disp_req`` and ``disp_ready`` were both high, and its word is
valid on ``disp_data`` with ``disp_valid`` for sampling 8 cycles later, which
the chip requires to be at most 9. A request can be accepted every cycle.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In ``test_mode``
every clock gate is open and the reset synchronizers are bypassed, so the
resets act directly and the tester sets them between patterns. The block has
12 chains, each on one clock domain: chains 0 to 9 on ``clk_core``, chain 10
on ``clk_vid`` and chain 11 on ``clk_fab``. ``scan_in[i]`` and ``scan_out[i]``
are the ends of chain i, and each chain shifts on its own domain's clock. The
SRAM BIST ports are tied inactive inside the block and are not brought out,
so memory test must be provided outside the block.

Build targets
-------------

The views are built from a clean checkout by make. These targets exist now:

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``part-final``
     - the routed partition and its GDS, under ``build/part/``
   * - ``top-partition-views``
     - the partition's LEF and its Liberty at the fast, typical and slow
       corners, for the top, one corner a session
   * - ``top-final``
     - the routed top and its GDS, under ``build/top/``

The hand-off views of the top (LEF, Liberty, netlist, SPEF, SDC and pin
order) and the ECO build will also be make targets, and are not written yet.
No view has been built or handed over so far.
