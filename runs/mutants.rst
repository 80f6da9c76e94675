Mutant runs
===========

``signoff run signoff/rast_top.toml --only mutants`` draws 30 mutants over all modules
and 20 more in control logic, and reruns the testbench's eleven runs on each.

Baseline mismatch
-----------------

The first run stopped before any mutant: with no mutant on, the workload run failed on
the design as Yosys reads it, while the plain RTL passed every run.

.. code-block:: text

   error run: with no mutant on, run test=workload of rast_top_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL workload: 14 errors, after: ERROR 785081.5 ns core
   cycle 80870: tests/cases/workload/p0: word L=84 C=84..87 read 0000352e, expected
   0000392e..00003a2e

Every error was a lost hit in a coalescing entry that merged a second hit. The merge
wrote one lane with a variable part-select on the left side. Yosys writes that as a
shift by a negative amount, which Verilator evaluates as no shift, so the lane kept its
old count. The coalescing buffer now builds each lane from constant slices, and the
baseline passes.

First full draw
---------------

.. list-table::
   :header-rows: 1

   * - group
     - caught
     - bar
     - verdict
   * - all modules
     - 22 of 30 (73%), one more proved equivalent
     - 85%
     - fail
   * - control logic
     - passed
     - 70%
     - pass

The survivors point at behaviour no run checks yet: a coalescing entry that merges more
than 8 or 16 hits (lane count bits 3 and 4), ``CHUNK_COUNT`` past 65,535 without a clear,
a frame start that passes the FIFO output stage while the stream is held, a counter
snapshot read while its domain is in reset, ``WAIT_CYCLES`` during a video reset flush,
the frame timer's saturation at 2^24 - 1, a partition reset synchronizer's second stage
without reset, and the stream-idle status flop without reset. The first five get tests;
the last three are a long counter and two flops whose loss of reset only delays a
reset by one clock, which no port shows.

Second full draw
----------------

The testbench gained those checks: the workload keeps its counters over both modes, so
``CHUNK_COUNT`` passes 65,535 and is compared with the model; the hazards run holds
each macro with a readout while about 20 hits a pixel merge in its coalescing buffer,
drives one pixel 400 times to 255, and sends a frame start into the held stream; the
overflow run reads the counter snapshots while their domain is in reset and checks that
``WAIT_CYCLES`` stands still while a video reset flushes a held stream. The bench still
passes 16 of 16 items under sign-off (460 s with the build).

.. list-table::
   :header-rows: 1

   * - group
     - caught
     - bar
     - verdict
   * - all modules
     - 27 of 30 (90%), one more proved equivalent
     - 85%
     - pass
   * - control logic
     - 17 of 20 (85%), two more proved equivalent
     - 70%
     - pass

Survivors left: the frame timer's saturation compare (a 24-bit counter that no short
run fills), a partition reset synchronizer's second stage without reset and the
stream-idle status flop without reset (each only delays a reset by one clock), the
sweep's starvation counter and its read-slot grant (a sweep under full traffic ends
within the bound either way), and the configuration handshake's capture enable (held
data is stable while it is captured, so capturing it again changes nothing).
