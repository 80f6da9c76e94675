Idle power ratio
================

Standard-cell power in the idle case (no video, decay off, readout running) must stay
at or below 15% of full load ("Saaremaa-RAST plan", section Targets). Sign-off measures
workload power but not this ratio, so ``scripts/idle_power.py`` measures it, and
``make idle-power`` runs it on the routed netlists and SPEF of both levels. On the routed
netlists of both levels the ratio is 29.12%, nearly twice the limit. A development
run on a pre-route top, kept further down, gave 28.94%.

How the script works
--------------------

- Verilator builds the top-level testbench around both netlists, with the kit's cell
  models and the SRAM's functional model. The top netlist instantiates
  ``rast_partition`` four times. ``tb/rast_power_dump.sv`` is bound into the testbench
  and writes SAIF of the DUT.
- The cell models are copied into the work folder and changed in two ways. Specify
  blocks are removed, and the ``delayed_*`` nets of their timing checks are replaced by
  the cell inputs. The flop primitive is replaced by a flop with a nonblocking
  assignment, because the clock tree is zero delay in simulation (see below).
- The ``workload`` run gives the full-load activity over the whole run, as in the
  sign-off power check. The ``idle`` run prints its idle phase (``FIGURE idle_from_ns``
  and ``idle_to_ns``), in which 24 rows are read with the video stopped and decay off.
  Verilator writes SAIF from time zero and ignores ``$dumpoff``, so the idle window is
  the difference of two idle runs that stop at its two ends. These runs go beside the
  workload.
- OpenSTA reads both netlists, the top SDC, the top SPEF and the partition SPEF once per
  instance (``read_spef -path``), annotates the SAIF under ``rast_top_tb/dut`` and sums
  the power of each instance by library at the typical corner (``typ_1p20V_25C``, as in
  the sign-off power check). The 17 SRAM macros are summed apart and are not in the ratio.
- Every input is copied into the work folder before the build, and only the copies are
  read.

The check fails when a bench run fails or times out, the idle runs disagree on the
phase, a SAIF line is not parsed, a power session prints an error or any warning other
than a SPEF reference to an antenna diode that the netlist leaves out, the top does not
hold four partitions, there are not 17 SRAM macros, fewer than 95% of standard-cell pins
take their activity from the SAIF, or the ratio is above 15%. A failure on one side
stops the simulations on the other.

Development run
---------------

The partition is the routed netlist that sign-off wrote from ``6_final.odb`` (sha256
``eb9d84c35127``), with the 49 antenna diodes, and the sign-off extraction at the typical
corner. Both are copies in ``build/power/dev-inputs/``, because the partition flow was
rerun during this work. The top netlist was written by ``openroad`` from the
experimental top's ``4_cts.odb`` (sha256 ``b919bae1a71a``, built against the early
partition views) with ``write_verilog -remove_cells`` for fill, decap and antenna cells.
The top has no SPEF, so its nets carry pin loads only.

.. code-block:: text

   python3 scripts/idle_power.py --top-netlist build/power/dev/top_cts.v --top-spef none \
       --sdc build/power/dev/top_cts.sdc --part-netlist build/power/dev-inputs/final.v \
       --part-spef build/power/dev-inputs/typ_1p20V_25C.spef --work build/power/dev-cts

.. list-table::
   :header-rows: 1

   * - input
     - file
     - sha256
   * - partition netlist
     - ``build/power/dev-inputs/final.v``
     - ``a081ebc4cd5c``
   * - partition SPEF
     - ``build/power/dev-inputs/typ_1p20V_25C.spef``
     - ``dedef309a1b2``
   * - top netlist
     - ``build/power/dev/top_cts.v``
     - ``ada5aeff2c73``
   * - top SPEF
     - none
     -
   * - top SDC
     - ``build/power/dev/top_cts.sdc`` (the experimental top's ``4_cts.sdc``)
     - ``7f24e8caa327``

Power in mW from run ``build/power/dev-cts``. The idle window is 299,157 to 640,830 ns of
the idle run, and the workload window is the whole workload run (1,794,199 ns, bench
passed, overflow 0).

.. list-table::
   :header-rows: 1

   * - run
     - group
     - internal
     - switching
     - leakage
     - total
   * - idle
     - standard cells (102,827)
     - 21.743
     - 4.820
     - 0.027
     - 26.590
   * - workload
     - standard cells
     - 74.422
     - 17.438
     - 0.027
     - 91.887
   * - idle
     - SRAM macros (17)
     - 0.002
     - 0.000
     - 0.011
     - 0.013
   * - workload
     - SRAM macros
     - 1.536
     - 0.000
     - 0.011
     - 1.547

.. code-block:: text

   annotated pins      98.50% of standard-cell pins at least (limit 95%)
   idle ratio          28.94% of workload standard-cell power, SRAM macros excluded (limit 15%)
   run time            1476 s, largest process 2.6 GB
   error               idle ratio 28.94% over 15%
   IDLE POWER FAIL

The bench build took 835 s, the workload run 584 s with the idle runs beside it (20 to
94 s each), and each power session under a minute, on two CPUs. A second OpenSTA
session on the same activities split the standard-cell power by level. Clock tree means
buffers and inverters with ``clk`` or ``clock`` in their instance names. Clock gates and
other buffers count as other logic.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - idle mW
     - workload mW
   * - top
     - clock tree
     - 6.380
     - 8.129
   * - top
     - flops
     - 5.430
     - 7.163
   * - partitions (4)
     - clock tree
     - 10.643
     - 43.311
   * - partitions (4)
     - flops
     - 3.722
     - 30.786
   * - both
     - other logic
     - 0.415
     - 2.497

The top's share hardly falls in idle. It has two clock gates, both on ``clk_core``, and
the ``clk_vid`` and ``clk_fab`` domains are not gated. The partitions keep about a quarter of
their clock tree power in idle, which is the ungated branch to the pin registers, the
readout path and the read data registers. The top's wires are missing from both
columns, and its tree is mostly ungated, so the ratio is likely to rise with the top SPEF.

Fixes during development
------------------------

The first build, on placed netlists of both levels, traced the partitions but no cell
of the top. Verilator traces a scope only when the line that instantiates it is traced,
and the testbench file was left out of the trace. Turning its ``rast_top dut`` line back
on stopped Verilator with an internal error in a forked task:

.. code-block:: text

   %Error: Internal Error: /work/main/tb/rast_top_tb.sv:2379:7: ../V3Localize.cpp:210: AstVarRef not under function

The script now keeps ``rast_top`` from being inlined into the testbench and makes the
testbench's variables public. The SAIF then holds the top's cells.

The same build failed the workload run:

.. code-block:: text

   ERROR 733299.0 ns core cycle 75536: tests/cases/workload/p0: word L=0 C=252..255 read 5d515d51, expected 50505c50..51515d51
   ERROR 900235.2 ns core cycle 92731: workload waveform: register 020 reads 46582, model gives 46248
   BENCH FAIL workload: 16 errors

A small Verilator test with two kit flops, the second behind three clock buffers, showed
the cause: the second flop took the first one's new value on the same edge. The kit's
flop primitive updates its output at once, and the buffered clock arrives some delta
cycles later. Giving flop outputs 10 ps fixed that test but
made the simulation about 2.6 times slower (the idle run had not finished after 19
minutes). The flop primitive is now replaced by a flop with a nonblocking assignment,
with the same asynchronous reset and scan multiplexer. The workload passes, and the idle
run takes 24 s (438 s with the kit primitive on the placed netlists). The script fails
if a netlist uses a flop kind that it does not replace.

.. list-table::
   :header-rows: 1

   * - flop model
     - workload run
     - idle run (no SAIF)
   * - kit primitive, zero delay (placed netlists)
     - fail, 16 errors
     - 438 s
   * - kit primitive, 10 ps output
     - not finished
     - over 19 min, stopped
   * - nonblocking flop (``build/power/dev-cts``)
     - pass
     - 24 s

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``make idle-power`` with no routed top and the partition flow rerunning
     - ``partition netlist missing: .../rast_partition/base/6_final.v``, ``IDLE POWER FAIL``, exit 1
   * - ``--idle-window 100000:200000``, before the idle phase
     - ``idle window 100000 to 200000 ns lies outside the idle phase 299157 to 640830 ns``,
       ``IDLE POWER FAIL`` after 21 s, the workload simulation stopped

Not checked
-----------

- The top is not routed and has no SPEF. The figure is a development figure only.
- Glitches are not counted, because the simulation has no cell delays.
- The flow's ``6_final.v`` leaves out the antenna diodes that its SPEF names. Run on it,
  the script skips those SPEF references and loses the diodes' pin capacitance.
- OpenSTA keeps a net's parasitics on the driver's level, so the load side of a net
  that crosses the partition boundary is lost (211 partially annotated drivers). The
  16,675 unannotated drivers are the top's nets and the clock tree's dummy loads.
- 4,553 standard-cell pins on clock nets take the SDC clock's rate instead of the SAIF
  (origin ``clock`` in OpenSTA). The testbench runs every clock at its SDC period, but it was
  not checked that all of these pins are on ungated branches.
- OpenSTA takes no SAIF activity on the SRAM outputs. The 562 standard-cell pins with no
  activity are mostly the read data registers' inputs behind them, and count as static.
- One seed, the typical corner only. The SRAM power rests on the typical Liberty model
  and is an estimate, and it is outside the ratio.

Run on the routed netlists
--------------------------

make idle-power on the routed partition (6_final.v sha256 e76367475ba6,
its SPEF f3099f05c74a) and the routed top (6_final.v sha256 192c4b89a2e5,
5_2_route 1bb8b2fd, its SPEF 0d330861b5f3 and 6_final.sdc
9d4a69143100), typical corner, 425 s with the bench build reused.

.. code-block:: text

   power in mW                   internal  switching   leakage     total  instances  annotated pins
   idle      standard cells     20.935      5.929    0.0270    26.891     102176   334951 of 340024
   workload  standard cells     73.127     19.184    0.0268    92.338     102176   334951 of 340024
   activity origins    clock 4517 saif 334951 unknown 556 (idle, standard-cell pins)
   parasitics          drivers: 1482 unannotated, 34 partially unannotated
   annotated pins      98.51% of standard-cell pins at least (limit 95%)
   idle ratio          29.12% of workload standard-cell power, SRAM macros excluded (limit 15%)
   IDLE POWER FAIL

The top's wires added little to either figure, so the causes found in the development
run stand: the top's clk_vid and clk_fab domains have no clock gate, and the
partitions' ungated readout branch keeps about a quarter of their clock tree power in
idle. Meeting 15% needs RTL changes (gates on the video and fabric domains and on the
partitions' readout branch, opened by a readout request), which come under the RTL
freeze rule with this record as their reason.

Two runs of the script failed on the way. The first stopped in OpenSTA's SAIF reader on
the cell models' unnamed primitives (``$unnamedudp1`` and the like), which the script now leaves
out of the SAIF. The second stopped on SPEF references to the top's boundary diodes,
which the netlist leaves out like the flow's own antenna diodes and which are now
accepted as such. 1,482 drivers had no parasitics; they were not traced to their
nets, so their wire load is missing from both figures.

With clock gating
-----------------

The clock-gating change (plan, section Clock gating) gates ``clk_vid`` and ``clk_fab``
near their roots, the partitions' readout branch, and the top's crossing, counter,
readout and fan-out logic on ``clk_core``. The estimate made from the split above was
8.1% with every gate. It was measured on the first partition routed with the change
(``6_final.v`` sha256 ``00ca6f97cdd2``, its SPEF ``5bc9e552c5fe``) and on the top after
global routing (``5_1_grt.odb`` written out with ``write_verilog -remove_cells`` for fill,
decap and antenna cells, sha256 ``0e592300da14``, with its SDC and no top SPEF), in
run ``build/power/gating/run``:

.. code-block:: text

   power in mW                   internal  switching   leakage     total  instances  annotated pins
   idle      standard cells      7.036      1.374    0.0245     8.435      99262   333119 of 334890
   workload  standard cells     68.479     16.570    0.0242    85.074      99262   333119 of 334890
   annotated pins      99.47% of standard-cell pins at least (limit 95%)
   idle ratio          9.91% of workload standard-cell power, SRAM macros excluded (limit 15%)
   IDLE POWER PASS

.. list-table::
   :header-rows: 1

   * - run
     - idle mW
     - workload mW
     - ratio
   * - routed netlists without gating (above)
     - 26.891
     - 92.338
     - 29.12%
   * - partition routed, top after global routing, with gating
     - 8.435
     - 85.074
     - 9.91%

This is a development figure, not the measure of record. The top has no parasitics in
it (18,065 drivers unannotated), and that partition build had its ``rd_data`` and
``rd_valid`` output registers behind the readout gate. They have since moved back to the
free clock (pin registers, and the partition's port skew), which puts about 1.3 mW of
idle power back by the split above, so the ratio should come out near 11%. ``make
idle-power`` on the routed netlists of both levels is still to be run.

The 1,482 drivers without parasitics in the run without gating were not traced. In
this run the top has no SPEF at all, so the question is moot here; it stays open for
the run of record.

Run of record: routed netlists of both levels
---------------------------------------------

``make idle-power`` on the ``make signoff`` build (partition ``6_final`` of commit 401b091,
top ``6_final`` of the flow of commit f2b202c, both with their SPEF), in
``build/power/final`` of that build:

.. code-block:: text

   power in mW                   internal  switching   leakage     total  instances  annotated pins
   idle      standard cells      7.502      2.688    0.0245    10.215      99405   333043 of 335044
   workload  standard cells     67.935     18.397    0.0242    86.357      99405   333043 of 335044
   parasitics          drivers: 1423 unannotated, 61 partially unannotated
   antenna diodes      4045 SPEF references to diodes missing from the netlist
   annotated pins      99.40% of standard-cell pins at least (limit 95%)
   idle ratio          11.83% of workload standard-cell power, SRAM macros excluded (limit 15%)
   IDLE POWER PASS

The ratio is 11.83% against 15%, near the 11% that the development run and the readout
registers' move back to the free clock predicted. The top's layout is the one with 1,088
routing violations at the array centre (``runs/top_route.rst``), so its wires there are
not final.

The 1,423 drivers without parasitics were traced with ``report_parasitic_annotation
-report_unannotated`` on the same inputs (a one-off ``sta`` session, not in the
repository):

.. list-table::
   :header-rows: 1

   * - drivers
     - what they are
     - what the figure leaves out
   * - 864
     - outputs of the clock tree's dummy loads (``clkload*``), which drive no net
     - nothing: there is no wire to charge
   * - 512
     - ``B_DOUT`` of the 16 raster SRAMs in the four partitions
     - the wire capacitance of the SRAM read data, switched at every read
   * - 40
     - outputs of the input FIFO's SRAM
     - the same for the FIFO's read data
   * - 7
     - top input ports (AHB)
     - their nets' wire capacitance, driven from outside the block

The SRAM read data is busy in the workload (read-modify-write and readout) and quieter
when idle, so leaving its wires out lowers the workload figure more than the idle one;
the size of the effect was not computed. The 61 partly annotated drivers and the 4,045
diode references (the SPEF names antenna diodes that ``write_verilog`` leaves out of the
netlist) were not traced further.

Spare flops behind their own clock gate
---------------------------------------

From commit 9f6c7ac on, each partition carried 40 spare flops on the free-running ``clk_core``
branch, and the ratio rose to 17.05% on the frozen build (``make own-checks`` in ``make signoff``
on a clean clone of commit bab0e29; idle 15.764 mW, workload 92.483 mW), 17.04% on the
FIFO_LEVEL top and 17.18% on the late-kit ECO build. A split of that run's idle power by
instance (a one-off OpenSTA session on the same SAIF, SPEF and netlists, not in the repository)
gave 0.71 mW in the 160 spare flops, 6.82 mW in the partitions' clock buffers (the free branch,
with its delay chain, among them) and 3.68 mW in the top's, of 15.76 mW.

The spare flops now take their clock from a gate of their own that opens on ``scan_en`` alone
(``runs/spares.rst``). ``make idle-power`` in the build of commit 97c1f3d (steps of ``make
signoff`` run one by one in ``build/``; partition ``6_final.odb`` 8c5b04782027, frozen top
``6_final.odb`` 4a8e88efccc0):

.. code-block:: text

   power in mW                   internal  switching   leakage     total  instances  annotated pins
   idle      standard cells      8.789      2.902    0.0256    11.717     102126   339463 of 341690
   workload  standard cells     69.183     18.664    0.0253    87.872     102126   339463 of 341690
   annotated pins      99.35% of standard-cell pins at least (limit 95%)
   idle ratio          13.33% of workload standard-cell power, SRAM macros excluded (limit 15%)
   IDLE POWER PASS

Idle power fell by 4.05 mW and workload power by 4.61 mW, since the spare flops and their part
of the free branch switched at full load too. The ratio stays above release 1.1's 12.37%; the
split of the remaining 1.0 points was not traced.

