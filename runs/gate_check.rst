Clock gate closing check
========================

The testbench checks that every clock gate wakes in its first possible cycle, but
nothing in it checks that a gate closes again. Three survivors of the release 1.0
mutant draws hold a gate open and pass every bench run: partition survivors 1 (the RMW
engine's ``busy`` term stuck at 1) and 9 (``u_update_gate.enable`` stuck at 1), and top
survivor 23 (``~reset_n`` stuck at 1 in ``u_perf_counters.counter_enable``). The closing
check is the project's own check, since the sign-off bench may not reach inside the
design. ``make gate-check`` runs it on the routed netlists of both levels.

How it works
------------

- ``tb/rast_gate_check.sv`` binds a checker into every instance of the kit's gate cell
  ``sg13g2_slgcp_1``, so it sees ``CLK``, ``GATE`` and ``GCLK`` of the gate wherever it
  stands in the RTL or a netlist. The checker finds which gate it is from its own
  hierarchical name (``u_partition_N`` and the wrapper's instance name, which both
  netlists keep, escaped). A gate passes an edge when ``GCLK`` rises.
- A watch module bound into ``rast_top`` samples the ports of ``rast_top`` and of the
  four ``rast_partition`` instances at the falling edge of their clock, and counts for
  every event the edges since it was last seen. Unknown values count as the event.
- Each gate has its idle condition and bound from the plan ("Saaremaa-RAST plan",
  section Clock gating, "When a gate must be closed"). An edge is judged 16 edges after
  it happened, and only if the idle condition still holds then, because a gate can open
  a few edges before its wake event reaches the observed ports.
- An edge passed after the bound fails the run with a ``GATECHECK ERROR`` line and a
  final ``GATECHECK FAIL`` line with ``$error``. A window counts as checked once it has
  lasted past the bound, and the worst closing edge of the checked windows is reported.
- ``scripts/gate_check.py`` builds the testbench with Verilator, runs it and reads the
  ``GATECHECK`` lines. A run fails on a violation, on a gate found other than exactly
  once, and on a missing ``BENCH PASS``. A gate with no checked window in all runs fails
  the check. The cell and SRAM models and the process handling are imported from
  ``scripts/idle_power.py``.

By default every run of the top's sign-off bench is made (workload, throughput, idle,
gating, sweeps, hazards, registers, overflow, reset_alone, reset_min, reset_cross), seed 1.
All of them have idle windows, and at gate level they take about two and a half minutes
together.

Runs
----

We ran the check on the complete release 1.0 build of 71f71cd (``<rel9>`` below) with the
testbench and checker of the working tree, on three cores, with the results in a folder
of our own (``<out>``):

.. code-block:: text

   python3 scripts/gate_check.py --rtl --work <out>/rtl
   make gate-check-synth PART_FINAL=<rel9>/part/results/ihp-sg13g2/rast_partition/base \
       TOP_FINAL=<rel9>/top/results/ihp-sg13g2/rast_top/base CHECK_OUT=<out>/make
   make gate-check PART_FINAL=<rel9>/part/results/ihp-sg13g2/rast_partition/base \
       TOP_FINAL=<rel9>/top/results/ihp-sg13g2/rast_top/base CHECK_OUT=<out>/make
   make gate-check PART_FINAL=<rel9>/eco/part/results/ihp-sg13g2/rast_partition/base \
       TOP_FINAL=<rel9>/eco/top/results/ihp-sg13g2/rast_top/base CHECK_OUT=<out>/make-eco

.. list-table::
   :header-rows: 1

   * - design
     - netlists (sha256, first 12)
     - build
     - 11 runs
     - result
   * - RTL
     - ``designs/rast_top.json`` files
     - 97 s
     - 35 s
     - PASS
   * - synthesized
     - top ``1_2_yosys.v`` 976aefa830d0, partition ``1_2_yosys.v`` 7e063e911d33
     - 204 s
     - 86 s
     - PASS
   * - routed, frozen build
     - top ``6_final.v`` c6c7eddafbb1, partition ``6_final.v`` da3073fb2ba9
     - 254 s
     - 154 s
     - PASS
   * - routed, ECO build
     - top ``6_final.v`` 2e21d9efbaef, partition ``6_final.v`` 1eb62a494c2b
     - 217 s
     - 137 s
     - PASS

All four designs gave the same figures, per gate over the 11 runs. The worst closing
edge counts from the first edge of the idle window. For the partition update gates it
is given after the allowance of one edge for each readout request in the window.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - checked windows
     - worst closing edge
     - bound
   * - fabric
     - ``clk_fab``
     - 988
     - 18
     - 24
   * - video
     - ``clk_vid``
     - 974
     - 0
     - 24
   * - crossing
     - ``clk_core``
     - 928
     - 17
     - 24
   * - counter
     - ``clk_core``
     - 1,059
     - 0
     - 2
   * - top readout
     - ``clk_core``
     - 1,465
     - 8
     - 10
   * - fan-out
     - ``clk_core``
     - 709
     - 0
     - 2
   * - stream
     - ``clk_core``
     - 623
     - 0
     - 4
   * - sequencer
     - ``clk_core``
     - 1,018
     - 3
     - 4
   * - update 0 / 1, 2, 3
     - ``clk_core``
     - 655 / 667 each
     - 24 / 12
     - 32
   * - sweep 0 / 1, 2, 3
     - ``clk_core``
     - 148 / 149 each
     - 0
     - 2
   * - readout 0, 1, 2, 3
     - ``clk_core``
     - 2,898, 2,868, 2,883, 2,866
     - 24, 12, 12, 12
     - 32

A worst edge of 0 means that the gate had already closed when its idle condition began.

Mutants
-------

The mutated designs of the release 1.0 sign-off draws are read at run time from the
sign-off run folders. The script rebuilds the sign-off bench from its own command
(``bench0/build.log.cmd``) with the repository's files and the checker added, and switches
a mutant on with ``+signoff_mutant=N``:

.. code-block:: text

   python3 scripts/gate_check.py --work <out>/mut_part \
       --mutated <rel9>/signoff/rast_partition/mutants --mutants 1,9,none
   python3 scripts/gate_check.py --work <out>/mut_top \
       --mutated <rel9>/signoff/rast_top/mutants --mutants 23,none

All three mutants fail the check in every one of the 11 runs, while the bench passes them
all, and the unmutated design passes (partition bench 300 s in all, top bench 197 s).
The first lines of the gating runs:

.. code-block:: text

   partition mutant 1:
   GATECHECK ERROR 10853.9 ns: update 0 gate passes edge 33 of an idle window, bound 32 (rast_top_tb.dut.u_partition_0.u_update_gate.u_gate.u_gate_check)
   GATECHECK ERROR 10853.9 ns: readout 0 gate passes edge 33 of an idle window, bound 32 (rast_top_tb.dut.u_partition_0.u_readout_gate.u_gate.u_gate_check)
   BENCH PASS
   GATECHECK FAIL 1120192

   partition mutant 9:
   GATECHECK ERROR 10853.9 ns: update 0 gate passes edge 33 of an idle window, bound 32 (rast_top_tb.dut.u_partition_0.u_update_gate.u_gate.u_gate_check)
   BENCH PASS
   GATECHECK FAIL 651600

   top mutant 23:
   GATECHECK ERROR 12067.4 ns: counter gate passes edge 3 of an idle window, bound 2 (rast_top_tb.dut.u_perf_counters.u_counter_gate.u_gate.u_gate_check)
   BENCH PASS
   GATECHECK FAIL 162762

.. list-table::
   :header-rows: 1

   * - mutant
     - gates over their bound (11 runs)
     - passed edges after the bound
   * - partition 1
     - update 0 to 3, readout 0 to 3
     - 3,735,267 update, 2,707,106 readout
   * - partition 9
     - update 0 to 3
     - 3,735,267
   * - top 23
     - counter
     - 831,880
   * - none (either bench)
     - none
     - 0

A missing gate was shown with a copy of the synthesized partition netlist (in the build
folder only) in which the sweep gate cell was renamed ``u_sweep_clock_cell``. The
throughput run then failed with ``GATECHECK ERROR unknown gate cell
rast_top_tb.dut.u_partition_0.u_sweep_clock_cell.u_gate_check`` and ``GATECHECK ERROR
sweep 0 gate found 0 times``, and the script with ``FAIL sweep 0 gate found [0] times``.

The top's mutated design is flattened and keeps no partition port names. In that bench
the watch takes the pulses of the partition update and sweep gates as partition activity
(which can only shorten the idle windows of the top gates), and the twelve partition
gates are not judged.

Not checked
-----------

- Only idle windows are judged. A gate that stays open for a while between bursts of
  traffic, without an idle window at the ports, is not seen.
- A gate that opens and closes again within the 16 edges before a wake event reaches the
  ports is not judged as open while idle.
- The simulation is zero delay with the kit's functional cell models, so glitches on
  ``GCLK`` and the latch timing are not checked here.
- The partition gates are not judged in the top mutant bench, for the reason above.
- Seed 1 only, and the mutant draws of the ECO build were not run.
