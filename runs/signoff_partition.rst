Partition sign-off
==================

The partition at coalescing depth 7 was built with ``make part-final`` (six threads,
26 minutes to ``6_final``) after its pins were split over the north and east edges
(``5_2_route`` 20f162d4, ``6_final.gds`` sha256 3eb4ee9576f6). Detailed routing ended
with no violation and no antenna fault. The whole of sign-off then ran on it with
``signoff run signoff/rast_partition.toml --record -j 6`` (signoff 1.6d, on commit
45e2d98 with the testbench of 44f81d3, 34 minutes). The figures went to
``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 527 s
   PASS  lvs          10 of 10 items passed, 720 s
   PASS  slack        36 of 36 items passed, 1302 s
   PASS  corners      12 of 12 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  mutants      2 of 2 items passed, 2024 s
   SIGNOFF PASS rast_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition before the pin split (``5_2_route`` efebe7c6, all pins on the north
edge) had also passed, with setup slack of +0.083 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +0.360 ns
   * - hold slack, worst corner
     - +0.074 ns
   * - power (workload, typical corner)
     - 19.05 mW
   * - cells after synthesis
     - 17,094
   * - cell area
     - 385,578 um2
   * - signal wire length
     - 1,171,480 um

What the run left out or only noted:

- DRC ran the kit's main rules. The extra rules and density were not run, because the
  sign-off configuration turns extra rules off above 10,000 cells.
- The SRAM macros are black boxes to LVS and DRC.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0. Scan is
  covered by the project's scan simulation.
- Power comes from a zero-delay run, so glitch power is not counted.
- The mutants check passed. One survivor is left (21, a sweep step that waits two
  RMWs instead of three), for the reason given in the mutation notes.

Clock gating
------------

The partition was rebuilt with the clock-gating RTL (commit 326e166) and the hold
margins by cause, and ``signoff run signoff/rast_partition.toml --record`` gave SIGNOFF
FAIL, 27 passed, with slack and clocks failed:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.2814 ns (at least 0), u_readout.rd_data[18]$_DFF_PN0_/Q
        to u_sweep_engine.start_pending$_DFF_PN0_/SCD; 9 of 5778 endpoints miss, by 1.835 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.061885 ns (at least 0), u_readout.rd_data[19]$_DFF_PN0_/Q
        to rd_data[19]; 9 of 37 endpoints miss, by 0.4293 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.62273 ns (at most 0.5),
        u_span_buffer.pin_valid$_DFF_PN0_/CLK at 3.029, mean 2.407; 40 of 77 port registers over

Setup was +0.467 ns, power 18.71 mW, and every other check passed. The report's paths
show the cause. The tree builder balances the free branch of ``clk_core`` against the
macros' clock insertion with a chain of 23 delay buffers, so the free registers (the pin
registers, the reset synchronizer, the sweep engine's pin flags) are clocked at about
3.1 ns at the slow corner, while the registers behind the update and readout gates are
clocked at 2.2 to 2.3 ns. The flow did not see most of this, because the placement
estimate puts the gated branches 0.3 to 0.9 ns later than the routed tree does. Every
hold miss is a path from a gated register, or from an input port timed against a gated
reference register, into a free register.

Two changes followed. The ``rd_data`` and ``rd_valid`` output registers are pin
registers and went back to the free clock (commit 5a82835), and the flow repairs paths
from gated to free registers to a hold margin of their own (1.0 ns from commit c9a86fd). The rebuild with both still left a -0.31 ns hold miss in the
flow's own final report, on ``rd_addr[1]`` into ``u_readout.pin_address[1]``: the port
budgets count from the register nearest the mean clock arrival, now a gated one at
2.16 ns, and the pin register is clocked at 3.09 ns. The pin registers have to come to
the gated branches' arrival, which is a change to the clock tree (the free branch's
delay chain), not to hold repair. That is the next partition build.

The tree builder's latency balancing put 50 delay buffers into the partition's
``clk_core`` tree, in chains of 9, 6, 5 and 8 ahead of four gated or half-tree branches
and 22 ahead of the free registers' branch (``clkbuf_regs_0_clk_core``). On the clock
tree database of the rebuild, removing the last 9 buffers of the free chain moved the
pin register ``u_readout.pin_address[1]`` from 3.09 to 2.21 ns in the placement
estimate, with the gated ``u_span_buffer.entry[123]`` unchanged at 2.59 ns (estimate)
and 2.16 ns (routed). That puts the pin registers where the routed tree puts the gated
ones. It was only measured in a scratch session and is not in the flow yet.

The free-branch trim went into the flow (commit a88836d), and the partition was rebuilt
with it (``5_2_route`` sha256 ``85fd6aeff888``, ``6_final.gds`` ``7138bff7dba5``). The
sign-off run passed every check, slack and clocks included, and failed only on the two
pending rows that no longer had a miss under them:

.. code-block:: text

   PASS  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row rast_partition:slack: remove the row
   PASS  clocks       10 of 11 items passed
         fail pending/*: nothing fails under the pending row rast_partition:clocks: remove the row
   figures: ... synth_cells=17174 cell_area_um2=3.6237e+05 wire_length_um=1.1718e+06 power_mw=18.433
            setup_slack_ns=0.13088 hold_slack_ns=0.10121 ...

The rows were removed and the run repeated in full (``--out build/signoff-part-final``,
recorded in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (20f162d4)
     - with clock gating
   * - setup slack, worst corner
     - +0.360 ns
     - +0.131 ns
   * - hold slack, worst corner
     - +0.074 ns
     - +0.101 ns
   * - power (workload, typical corner)
     - 19.05 mW
     - 18.43 mW
   * - cells after synthesis
     - 17,094
     - 17,174
   * - banned instances (``scripts/banned_cells.py``)
     - 0 (banned cells kept out)
     - 3,471 (2,362 ``buf_1``, 1,109 ``inv_1``)

Setup margin fell from +0.360 to +0.131 ns, since the pin registers now take their clock
0.9 ns earlier. The kit update's estimate (``runs/kit_update.rst``) cost the partition's
internal paths 0.39 ns on the first pass, so the ECO will have to repair setup here.

Run of record: make signoff on a clean clone
--------------------------------------------

``make signoff`` ran on a clean clone at commit 401b091, with ``build/`` linked to an empty
folder under ``/var/cache``. The partition took 13.5 minutes to ``6_final`` at six threads
(detailed route 478 s) and came out byte for byte the partition of commit 1b655e8
(``6_final.odb`` sha256 e8b03e955bdb). Sign-off ran on cores 12 to 14 beside the top's flow
and the partition's ECO:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` equal those of the earlier run (setup +0.131 ns, hold
+0.101 ns, 18.43 mW). The release bars were then run on the same build, at commit cb3083f,
whose flow and RTL are those of 401b091 (``signoff run ... --release --out
build/signoff-release/NAME``):

.. code-block:: text

   SIGNOFF PASS rast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rast_partition-eco: 31 passed; not applicable: rebuilt, levels, faults

Release run: make signoff at 54153d1
------------------------------------

``make signoff`` ran again on a clean clone at commit 54153d1 (build folder
``/var/cache/rast-rel7``, empty at 01:35). The partition's flow and RTL are unchanged
since 401b091, and its ``6_final.odb`` is again sha256 e8b03e955bdb. Its sign-off gave the
same verdicts:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars ran on that clone's build right after (``taskset -c 8-10 signoff run -j 3
--release --out /var/cache/rel7-release-part signoff/rast_partition.toml``, and the ECO
build on cores 11 to 13):

.. code-block:: text

   SIGNOFF PASS rast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rast_partition-eco: 31 passed; not applicable: rebuilt, levels, faults

Figures of the release runs: frozen build setup +0.131 ns, hold +0.101 ns, 18.43 mW,
362,368 um2 of cells; ECO build setup +0.149 ns, hold +0.102 ns, 18.60 mW, 368,730 um2.

Release 1.0: make signoff at 71f71cd
------------------------------------

``make signoff`` on a clean clone of commit 71f71cd (``/var/cache/rast-rel9``, build folder
empty at 09:27). The partition's ``6_final.odb`` is again sha256 e8b03e955bdb, and its ECO
database 73347ad1b07f:

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars on the same build (``taskset -c 8-11 signoff run -j 4 --release --out
/var/cache/rel9-release-part``, then the ECO build likewise, 11:21 to 12:16):

.. code-block:: text

   SIGNOFF PASS rast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rast_partition-eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: frozen build setup +0.131 ns, hold +0.101 ns, 18.43 mW, 362,368 um2 of cells, IR
0.085% on VDD and 0.106% on VSS; ECO build setup +0.149 ns, hold +0.102 ns, 18.60 mW, 368,726
um2, IR 0.0855% on VDD and 0.106% on VSS. Mutants 27 of 30 (all) and 19 of 20 (control) at both.

Release 1.1: make signoff at 13daa20
------------------------------------

``make signoff`` on a clean clone of commit 13daa20 (``/var/cache/rast-rel13``, build folder
empty at 00:16). The partition's flow and RTL are those of release 1.0, and its ``6_final.odb``
is again sha256 e8b03e955bdb. Its ECO database is new (9901214a83d0, against 73347ad1b07f in
release 1.0), since the ECO now checks the whole layout with ``drt::check_drc`` after each
detailed route (``runs/eco.rst``):

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars on the same build (``signoff run -j 4 --release --out
/var/cache/rel13-release-part``, 01:11 to 01:24, then the ECO build into
``/var/cache/rel13-release-parteco``, 01:37 to 01:52, beside the top's flow and sign-off):

.. code-block:: text

   SIGNOFF PASS rast_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rast_partition-eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: frozen build setup +0.131 ns, hold +0.101 ns, 18.43 mW, 362,368 um2 of cells, IR
0.085% on VDD and 0.106% on VSS; ECO build setup +0.149 ns, hold +0.102 ns, 18.60 mW, 368,726
um2, IR 0.0855% on VDD and 0.106% on VSS. In both release runs the mutant check set aside 1, 9
and 12 (all) and 104 (control) by rule and redrew them, and 21 (all) and 110 (control) survive
(their arguments are in ``runs/mutants.rst``).

Spare clock gate: make signoff steps at commit 97c1f3d
------------------------------------------------------

The partition with its spare flops behind their own clock gate and seven delay buffers off the
free branch (``runs/spares.rst``), built with ``make part-final`` in ``build/`` (six threads;
``6_final.odb`` 8c5b04782027), then ``make signoff-partition``. Its ECO on the late kit was built
twice with the same flow (``make part-eco``; a change to ``flow/eco/eco.tcl`` that only the top
ECOs use made make build it again), and signed off on the first build (``make
signoff-partition-eco``; ``6_final.odb`` 8f76b4057e48):

.. code-block:: text

   SIGNOFF PASS rast_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rast_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - late-kit ECO
   * - setup slack, worst corner
     - +0.085 ns
     - +0.082 ns
   * - hold slack, worst corner
     - +0.083 ns
     - +0.082 ns
   * - clk_core port skew
     - 0.447 ns (limit 0.5)
     - 0.442 ns
   * - clock slew
     - 51 ps
     - 64 ps
   * - power (workload, typical)
     - 18.62 mW
     - 18.80 mW
   * - logic cells
     - 15,477
     - 15,477

Against release 1.1 the port skew is closer to its limit (0.342 ns there) and setup slack is
0.05 ns lower: the free branch now arrives within 0.016 ns of the gated registers' mean at
the slow corner in the flow's timing, and the tree builder's delay chain on it is cut by whole
buffers of about 0.1 ns.

