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
asks for 0.35 ns of hold there, so every write data bit carries a hold buffer. The flow
repaired hold with 0.1 ns to spare on nominal parasitics, while sign-off takes 0.88 of
them at the fast corner and 1.12 at the slow one, and the hold time of the macro grows
with the slew at its pin. The slow edges came from hold buffers driving long wires to
the pins, which the flow had judged against the same nominal parasitics.

We raised ``HOLD_SLACK_MARGIN`` to 0.2 ns and set ``SLEW_MARGIN`` and ``CAP_MARGIN`` to
20%, so that repair leaves room for sign-off's extraction. The same run showed that the
design file named a testbench source that had been renamed, so power and IR could not
run. LVS passed on this layout (10 of 10 items).
