Partition routing and first sign-off
====================================

The first routed partition (coalescing depth 8, outline 1957.92 x 1364.58 um) went from
the placement in the floorplan record through clock tree, global and detailed route to
``6_final`` with ``make part-final``. Detailed routing took 19 minutes on six threads and
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow, with 32% of Metal2 and 30% of Metal3 in use. Then
``signoff run --only timing,layout`` ran on ``6_final.odb``. Placement, antenna, parasitics,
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
as the edge at its pin gets sharper. The two slow edges were left by the flow's last
repair, which judged them against the same nominal parasitics.

``HOLD_SLACK_MARGIN`` was raised to 0.2 ns, and ``SLEW_MARGIN`` and ``CAP_MARGIN`` to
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
flow's nominal parasitics, and sign-off's slow corner takes 1.12 times those. ``SETUP_SLACK_MARGIN``
was raised to 0.2 ns, which also keeps slack for the late kit update.

``structure`` failed on ``span_high[7:4]``, which the RTL reads only in an assertion,
since a chunk's length comes from the low four bits. They are listed under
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
It was lowered to 0.5. The stage repeated the error exactly before the change, and the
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

Hold repair by cause
--------------------

On the signed-off partition (``5_2_route`` 20f162d4) hold repair after the tree put in
1,935 ``sg13g2_dlygate4sd3_1`` at a ``HOLD_SLACK_MARGIN`` of 0.2 ns, and the repair after
global routing 41 more, 32,270 um2 in all or 8% of the cell area. To see what they were
for, the cts step was replayed from that build's ``3_place`` with ``CTS_SNAPSHOTS=1`` in
``build/part-hold``. The replay wrote the same ``4_1_cts`` (sha1 f0e6a0dc) and kept the
database before repair.

.. code-block:: text

   repair_timing -setup_margin 0.2 -hold_margin 0.2 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0046] Found 1981 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1935 hold buffers.

Each endpoint was put in a group by its pin and by the start of its worst hold path before
repair, and each buffer was counted for the endpoint in its fan-out that lay furthest
below the margin. Slacks are the flow's, with both corners in one session on placement
parasitics. The last column is the fast-corner hold of the sign-off run on the final
layout, taken endpoint by endpoint from its timing reports. Losses below are taken over the
endpoints with less than 0.3 ns at global routing, in a replay of that step with the same
result (41 hold buffers). The scripts that grouped them stay in ``build/part-hold``.

.. list-table:: Hold buffers after the tree at 0.2 ns
   :header-rows: 1

   * - group
     - endpoints below 0.2 ns, of all
     - buffers
     - their delay, fast / slow (ns, summed)
     - worst setup through them, slow (ns)
     - sign-off hold, least (ns)
   * - SRAM inputs
     - 223 of 224
     - 477
     - 130 / 348
     - 4.48
     - 0.074
   * - output ports
     - 35 of 37
     - 74
     - 19 / 50
     - 0.229, 8 of the 20 worst paths
     - 0.117
   * - input ports
     - 0 of 39
     - 0
     -
     -
     - 0.290
   * - scan shift (``SCD`` pins and ``scan_in``)
     - 1,308 of 2,776
     - 1,176
     - 299 / 795
     - 7.22
     - 0.104
   * - test controls (``scan_en``, ``test_mode``)
     - 0 of 2,778
     - 0
     -
     -
     - not timed
   * - register to register
     - 412 of 2,738
     - 208
     - 55 / 146
     - 5.62
     - 0.186

What each group needs:

- **SRAM inputs.** The macro clock pins sit on their own branch, 0.15 to 0.18 ns after
  the registers that drive them, and the macro's hold time falls as the edge at its pin
  slows (fast Liberty, ``B_DIN``: 0.40 ns at 4 ps, 0.10 ns at 380 ps). After the tree the
  hold buffers drive long wires with 0.24 ns edges, and the flow read 0.21 ns of hold time
  at ``g_macro[2]`` ``B_DIN[0]``. The slew repair after global routing put a buffer at that
  pin, the edge became 0.026 ns and the hold time 0.39 ns. Sign-off's smaller fast-corner
  RC sharpens the edges again. From global routing to sign-off these pins lost 0.087 ns
  at the median and 0.155 ns at most.
- **Scan shift.** Most chain links are a direct ``Q`` to ``SCD`` connection between
  neighbouring registers with 0.1 to 0.2 ns of slack of their own. Only 63 of the 1,308
  were below 0.1 ns, and a margin of 0.2 ns gave nearly every link a delay cell. From
  global routing to sign-off they lost 0.010 ns at the median and 0.019 ns for nine in
  ten. A few links between the read data registers at the macro pins lost up to 0.18 ns,
  and all of these had 0.26 ns or more at global routing.
- **Register to register.** None was below 0.08 ns before repair. The loss to sign-off
  was 0.017 ns at the median and 0.079 ns at most.
- **Output ports.** The -0.3 ns bound asks for about 0.35 ns from the register to the
  pin. At 0.2 ns the flow gave six ``rd_data`` ports a third delay cell (0.65 ns at the
  slow corner), which made them the worst setup paths after the tree, and the setup
  repair after global routing took it out again. From global routing to sign-off the
  ports lost 0.093 ns at most (``scan_out[0]``, which has no buffer), and the buffered
  ``rd_data`` ports gained about 0.04 ns. Flat timing leaves 1.0 ns of hold on the top's
  side of these paths, so the bound itself is what binds.
- **Input ports and test controls** took no buffer. The flow times the test controls
  from the clock edge, and sign-off holds both constant in both modes.

The flow therefore repairs every endpoint to 0.1 ns and the SRAM inputs to 0.25 ns after the
tree. ``flow/common/post_cts.tcl`` runs the flow's repair at ``HOLD_SLACK_MARGIN`` as
before and then a hold repair at ``RAST_MACRO_HOLD_MARGIN``, for which a hold false path
takes out every register, clock-gate and output endpoint. The false path is removed
again, and ``4_cts.sdc`` comes out byte for byte as in the flat run. The repair after
global routing has one margin in the flow, so it keeps the flat 0.1 ns. At 0.2 ns on the
macros six SRAM inputs ended below 0.2 ns at global routing, among them ``B_DIN[0]`` and
``B_DIN[1]`` of ``g_macro[0]``. At 0.3 ns there were 73 more buffers and still three port
A address pins below 0.2 ns. A margin of 0.2 ns on the outputs brought the third delay
cell back on six ``rd_data`` ports and took the estimated sign-off setup down to
0.125 ns.

.. code-block:: text

   repair_timing -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0046] Found 319 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 525 hold buffers.
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 127 hold buffers.

.. list-table:: Cts step replayed from ``3_place`` of 20f162d4, then global routing
   :header-rows: 1

   * - figure
     - before repair
     - 0.2 ns everywhere (4_1_cts f0e6a0dc, 5_1_grt 6ea262b6)
     - by cause (4_1_cts 6b6ed20a, 5_1_grt f48d0a65)
   * - hold buffers after the tree
     - 0
     - 1,935
     - 652
   * - hold buffers at global routing
     -
     - 41
     - 10
   * - hold WNS after the tree, fast / slow (ns)
     - -0.332 / -0.860
     - 0.198 / 0.388
     - 0.100 / 0.332
   * - setup WNS after the tree, slow / fast (ns)
     - 0.067 / 0.903
     - 0.229 / 0.995
     - 0.317 / 0.995
   * - hold WNS after global routing, fast / slow (ns)
     -
     - 0.200 / 0.356
     - 0.100 / 0.382
   * - setup WNS after global routing, slow / fast (ns)
     -
     - 0.294 / 1.611
     - 0.398 / 1.399
   * - least SRAM input hold after global routing (ns)
     -
     - 0.202
     - 0.164
   * - sign-off hold, fast corner (ns)
     -
     - 0.074
     - 0.058 (estimate)
   * - sign-off setup, slow corner (ns)
     -
     - 0.360
     - 0.558 (estimate)

The estimates are the signed-off build's sign-off slack of each endpoint plus the change
of its slack at global routing between the two replays. The least is at ``g_macro[1]``
``A_ADDR[0]``, and three other port A address pins (``A_ADDR[6]`` of ``g_macro[0]`` and
``g_macro[2]``, ``A_ADDR[8]`` of ``g_macro[1]``) come out of global routing below 0.2 ns.
The same replay on the kit's unchanged cell set (commit 164154a) gave 1,936 and 652
buffers after the tree, all ``sg13g2_dlygate4sd3_1``.

Not checked: neither replay was routed or signed off, so both sign-off figures for the new
margins rest on the estimate above. The hold effect of the late kit update was not looked
at. The views of a partition built with these margins were not written.
