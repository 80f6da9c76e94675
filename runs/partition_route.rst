Partition routing and first sign-off
====================================

The first routed partition (coalescing depth 8, outline 1957.92 x 1364.58 um) went from
the placement in the floorplan record through clock tree, global and detailed route to
``6_final`` with ``make part-final``. Detailed routing took 19 minutes on six threads and
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow, with 32% of Metal2 and 30% of Metal3 in use. We then ran
``signoff run --only timing,layout`` on ``6_final.odb``. Placement, antenna, parasitics,
grid, corners, macros, constrained, clocks, sdc, exceptions and routing passed, with
setup slack of +0.62 ns. Two checks failed:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.032237 ns (at least 0),
     g_macro[2].u_rmw_engine.write_data[10]$_DFF_PN0_/Q to
     g_macro[2].u_rmw_engine.u_sram.u_macro/B_DIN[10]
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
     g_macro[0].u_rmw_engine.u_sram.u_macro/B_DIN[5] 0.6743 ns (at most 0.5952)

Both are at the SRAM write data pins. The macro clock pins sit on their own branch of
the tree, 0.15 ns later than the write data registers at the fast corner, and the macro
asks for 0.35 ns of hold there, so the write data bits carry hold buffers. The flow
repaired hold with 0.1 ns to spare on nominal parasitics, while sign-off takes 0.88 of
them at the fast corner and 1.12 at the slow one, and the hold time of the macro grows
with the slew at its pin. The two slow edges were left by the flow's last repair, which
judged them against the same nominal parasitics.

We raised ``HOLD_SLACK_MARGIN`` to 0.2 ns and set ``SLEW_MARGIN`` and ``CAP_MARGIN`` to
20%, so that repair leaves room for sign-off's extraction. The same run showed that the
design file named a testbench source that had been renamed, so power and IR could not
run. LVS passed on this layout (10 of 10 items).

Second routed partition
-----------------------

With those margins and the coalescing depth at 7 (outline 1937.28 x 1349.46 um), the
partition was built again from synthesis. Routing again ended with no violation, and
global routing with no overflow (14% of the capacity in use). Hold and slew passed at
every corner, and LVS (10 items) and DRC on the kit's main rules (3 items) passed.
``logic`` passed size, equiv and rtl. One setup check failed:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.005564 ns (at least 0),
     u_span_buffer.span_almost_full$_DFF_PN1_/Q to span_almost_full

The path holds three ``sg13g2_dlygate4sd3_1`` (0.66 ns each at the slow corner), which
hold repair had put there for the output's -0.3 ns hold bound, and it left nothing of
the 2.5 ns inside the partition. Hold repair keeps setup slack above zero on the
flow's nominal parasitics, and sign-off's slow corner takes 1.12 times those. We raised
``SETUP_SLACK_MARGIN`` to 0.2 ns, which also keeps slack for the late kit update.

``structure`` failed on ``span_high[7:4]``, which the RTL reads only in an assertion,
since a chunk's length comes from the low four bits. We listed them under
``[[allow]]`` with that reason. ``crossings`` failed on the entry for ``rst_core_n`` in
the shift mode, which sign-off does not search, and that entry was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first route, depth 8
     - second route, depth 7
   * - setup slack, sign-off (ns)
     - +0.62
     - -0.006 (output port)
   * - hold slack, sign-off (ns)
     - -0.032
     - passed
   * - slew over the SRAM pin limit
     - 2 pins
     - none
   * - hold buffers after the tree
     - 547
     - 1,950
   * - router violations
     - 0
     - 0

Third routed partition
----------------------

The RTL changed again before the next build, which stopped in global routing:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The first global route of that stage had no overflow, so the congestion came with the
cells that repair had just added and legalized. Metal2 holds the cell pin escapes and
all SRAM pins, and the layer adjustment of 0.65 left it the least capacity of any layer.
We lowered it to 0.5. The stage repeated the error exactly before the change, and the
diagnosis did not find the overflowing gcells, since a replay of the stage outside the
flow routed without congestion. Global routing then ended with no overflow (Metal2 at
25%) and detailed routing with no violation after one round of antenna repair.

Sign-off on this build (``--only timing,layout``, ``--only logic`` and ``--only decks``,
on 6_final of run part-final, 5_2_route efebe7c6) passed every check it ran:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func
     - +0.083 ns (``span_almost_full`` output), next path +0.51 ns
   * - hold slack, fast corner
     - +0.056 ns
   * - clock latency, slow corner (mean at the registers)
     - 2.41 ns
   * - clock skew
     - 0.25 ns
   * - power, workload run
     - 19.2 mW, 10.8 mW of it in the clock
   * - static IR drop
     - 0.085% (1.0 mV)
   * - router violations, antennas, DRC (main rules), LVS
     - none
   * - logic cells, all cells at synthesis
     - 15,403 and 17,098

Not run here: the benches' coverage, mutants and gate simulation, the kit's extra DRC
rules and density, and the abstract views. The ``span_almost_full`` output keeps three
``sg13g2_dlygate4sd3_1`` (1.9 ns at the slow corner) from hold repair, so its 83 ps of
setup slack is the least of the partition and the first path that the late kit update
will reach.
