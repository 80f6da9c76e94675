Partition sign-off
==================

The partition at coalescing depth 7 was built with ``make part-final`` (six threads,
26 minutes to ``6_final``) after its pins were split over the north and east edges
(``5_2_route`` 20f162d4, ``6_final.gds`` sha256 3eb4ee9576f6). Detailed routing ended
with no violation and no antenna fault. We then ran the whole of sign-off on it with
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
  covered by our own scan simulation.
- Power comes from a zero-delay run, so glitch power is not counted.
- The mutants check passed. One survivor is left (21, a sweep step that waits two
  RMWs instead of three), for the reason given in the mutation notes.
