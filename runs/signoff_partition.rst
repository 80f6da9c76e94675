Partition sign-off
==================

The partition at coalescing depth 7 was built from a clean checkout with ``make
part-final`` (six threads, 18 minutes to ``6_final``). Every stage hash matched the
earlier trial build, so the layout is the one recorded in the partition route notes
(``5_2_route`` efebe7c6, ``6_final.gds`` sha256 39edc0944cde). We then ran the whole of
sign-off on it with ``signoff run signoff/rast_partition.toml --record -j 6`` (signoff
1.6d, commit c8ba49a, 25 minutes). The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 538 s
   PASS  slack        36 of 36 items passed, 576 s
   PASS  corners      12 of 12 items passed, 576 s
   PASS  antenna      1 of 1 items passed, 582 s
   PASS  bench        14 of 14 items passed, 1110 s
   PASS  power        3 of 3 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  coverage     3 of 3 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  gatesim      22 of 22 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1501 s
   SIGNOFF PASS rast_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +0.083 ns
   * - hold slack, worst corner
     - +0.056 ns
   * - power (workload, typical corner)
     - 19.205 mW
   * - cells after synthesis
     - 17,094
   * - cell area
     - 386,728 um2
   * - signal wire length
     - 1,170,320 um

What the run left out or only noted:

- DRC ran the kit's main rules. The extra rules and density were not run, because the
  sign-off configuration turns extra rules off above 10,000 cells.
- The SRAM macros are black boxes to LVS and DRC.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0. Scan is
  covered by our own scan simulation.
- Power comes from a zero-delay run, so glitch power is not counted.
- The mutants check passed as a whole with four survivors in the partition's draw
  (16, 18 and 21 over all modules, 103 in the control logic). They are listed in the
  mutation notes and each still needs a test.
