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

Partition draw
--------------

``signoff run signoff/rast_partition.toml`` draws its own mutants inside
``rast_partition`` and runs the same eleven runs of the top-level testbench,
with all four partition instances mutated. The full sign-off run of the
partition (signoff 1.6d, default seed) passed both bars and left four
survivors:

.. code-block:: text

   survivor 16 (all): rtl/partition/rast_coalesce_buffer.sv:61: bit 2 of a constant inverted in
     '(lane_count == 8'hff) ? 8'hff : lane_count + 8'd1', in g_macro[2].u_coalesce_buffer.g_entry[5].lane_increment
   survivor 18 (all): rtl/partition/rast_rmw_engine.sv:131: bit 7 of a constant inverted in
     'sum[8] ? 8'hff : sum[7:0]', in g_macro[0].u_rmw_engine.g_lane[3].added
   survivor 21 (all): rtl/partition/rast_rmw_engine.sv:174: bit 0 of 'sweep_wait + 2'd1' stuck at 1,
     in g_macro[2].u_rmw_engine.sweep_wait
   survivor 103 (control): rtl/partition/rast_coalesce_buffer.sv:41: 'entry_address[index] == hit_address'
     stuck at 0, in g_macro[2].u_coalesce_buffer.match

Three of them change what a user sees, in cases no run reached:

- Mutant 16 turns a lane count of 255 into 251 at its next merge, so a word
  that collects more than 255 hits in entry 5 of macro 2 is written a few
  counts short of 255. The one pixel that merged that many, the 400-hit
  pixel of the hazards run, still read 255 under the mutant.
- Mutant 18 writes 127 where an add saturates in lane 3 of macro 0. No run
  checked a pixel of that lane that went past 255 through an add.
- Mutant 103 stops one entry from matching, so a second hit on its word
  takes a new entry and the forwarding adds the two. The raster stays right,
  but a held macro fills its buffer one word early and the stream stops
  through almost-full where it must not. No run counted stall cycles against
  a held buffer that was not full.

Two steps were added to the hazards run:

- Every sample of one line spans levels 240 to 255, at ``H_SCALE`` 15, so
  each pixel of columns 0 to 6 in all sixteen macros goes past 255 one hit at
  a time in all four lanes. The rows must read 255.
- For macro m of partition m, a readout holds the macro while a line at
  ``H_SCALE`` 0 rests on six of its words in turn, so six entries each merge
  257 hits while they wait. The first hit of the line leaves at once for the
  held read slot. A two-sample line between two such held lines moves the
  allocation by two entries, so together they pass through all seven entries
  wherever the buffer starts. Each macro starts from a cleared raster and its
  words are read before the next macro runs, because the steps between the
  words of one macro cross the levels of the others and would lift a short
  pixel back to 255. With six of seven entries in use the stream must never
  stop, so ``STALL_CYCLES`` must still read 0 at the end.

The second step depends on the built depth of seven entries, which the
testbench states in ``COALESCE_DEPTH``. A change of depth must change it too.

Each new check failed on its mutant in the mutants check (mutants/runs/16.log,
18.log and 103.log of the run below) and passes on the RTL:

.. code-block:: text

   16:  ERROR 1724932.4 ns core cycle 177682: saturation in every coalescing entry of macro 2:
        word L=186 C=0..3 read 000000fc, expected 000000ff..000000ff
   18:  ERROR 1510133.2 ns core cycle 155556: saturation in every macro and lane:
        word L=240 C=0..3 read 90ffffff, expected ffffffff..ffffffff
   103: ERROR 1795515.2 ns core cycle 184952: held entries: STALL_CYCLES 1579,
        a held macro with 6 words waiting must not stop the stream

The figures after come from ``signoff run signoff/rast_partition.toml --only
bench,mutants -j 4`` on this testbench, with the same draw. The hazards run
grew from 186,746 to 237,496 core cycles, and the bench check took 751 s.

.. list-table::
   :header-rows: 1

   * - group
     - caught before (full sign-off run)
     - caught after (bench and mutants run)
     - bar
   * - all modules
     - 27 of 30 (90%), three set aside
     - 29 of 30 (97%), three set aside
     - 85%
   * - control logic
     - 19 of 20 (95%), one set aside
     - 20 of 20 (100%), one set aside
     - 70%

Mutant 21 is left. With bit 0 stuck, ``sweep_wait`` goes from 1 to 3, so a
sweep step takes the read port after two RMWs have passed it instead of
three. "Saaremaa-RAST interface", section "Decay, clear and the frame
timer", bounds the sweep only from above: at most three RMWs pass a step, and
a sweep ends within 4,100 core cycles plus one for each readout. It also
leaves free which hits fall before or after the sweep. A sweep that ends
sooner under hit traffic, and hits that wait a little longer, both meet it. A test that failed this mutant would have to assume a
lower bound that the specification does not give.

The top's bench check (``signoff run signoff/rast_top.toml --only bench``)
passes on this testbench, 16 of 16 items. Coverage, gatesim and the top's own
mutant draw were not run again.

STATUS in reset and the held frame start
----------------------------------------

Mutant 23 of the top's draw removes the reset of ``u_perf_counters.stream_idle_status``.
The flop then takes the stream's idle flag at the first core edge of a reset, so
``STATUS.stream_idle`` reads 1 while the core is in reset. No run read ``STATUS`` in a
core reset, and the interface specification did not say what it reads there. It now
does ("Saaremaa-RAST interface", section "AHB-Lite registers"): 0x1 while
``rst_core_n`` is asserted, and from the release 0x3 until the automatic clear ends.
The ``reset_alone`` run reads ``STATUS`` during a core reset in mid-traffic and eight
times back to back from the first ``clk_fab`` edge after the release, and the
``overflow`` run reads it during a held core reset with an idle stream.

The specification first gave 0 in a core reset, and the two in-reset reads failed on
the RTL, which reads 0x1 ("Coverage and four-state check", section "STATUS in reset and
held frame starts"). The specification was changed to 0x1. The draw below was made on a
copy of the checkout with the bench as it now stands, in which those two reads
expect 0x1. Mutant 23 reads 0x3 there and fails against either value:

.. code-block:: text

   23: ERROR 48355.2 ns core cycle 4981: STATUS during a core reset in mid-traffic:
       register 018 read 00000003, expected 00000001

The held frame start check of the ``hazards`` run was rewritten in the same change
("Coverage and four-state check", section "STATUS in reset and held frame starts"). Its first version, a flat
held line swept over the same lengths as before, lost mutant 3 of this draw
(``spare_word[22]`` stuck at 1 in the FIFO read side, which turns a frame start in the
output stage's spare register into parity 1). The old check had caught it only at held
lines of 100 and 101 words, where the clock phases happened to leave the frame start
word in that register. The held line now issues four chunks a word, more than video
brings, so the FIFO has a backlog and every frame start word passes the spare
register. Mutant 3 fails at every length from 16 words on:

.. code-block:: text

   3:  ERROR 2037015.2 ns core cycle 209828: frame start after a held line of 16 words:
       no decay running or pending once the stream read it (STATUS 00000006)

``signoff run signoff/rast_top.toml --only mutants -j 4 --out build/tb-signoff-mutants``,
default seed, on the copy described above with RTL 3b4922f:

.. list-table::
   :header-rows: 1

   * - group
     - caught before (second full draw)
     - caught after
     - bar
   * - all modules
     - 27 of 30 (90%), one proved equivalent
     - 28 of 30 (93%), one proved equivalent
     - 85%
   * - control logic
     - 17 of 20 (85%), two proved equivalent
     - 17 of 20 (85%), two proved equivalent
     - 70%

Mutant 23 is caught by ``test=reset_alone`` and mutant 3 by ``test=hazards``. The
survivors are 8, 18, 93, 101 and 107, as in the second full draw. The draw was made
twice, before and after the testbench gave each run its own initial block, with the
same verdicts in 901 s and 572 s. The partition's own draw was not run again.

Wake-up cases
-------------

The clock gating change (RTL 326e166) was drawn once before the wake-up cases were
written, with the testbench as it then stood (``build/rtl-gating/mut-top-headtb``). The
draw below is the sign-off command's default seed on the same RTL, with the testbench of
"Coverage and four-state check", section "Wake-up after idle". Its first run, before the
``hazards`` step below, gave the same verdicts as the earlier one:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 748 s
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Five of the fifty mutants sit in gate enables or gated clocks (13, 15, 22, 23 and 92).
The older runs already caught four of them, and the wake-up cases add no catch of their
own in this draw.

Mutant 100 changes what a user sees. With ``read_select`` stuck at 0 in the sweep grant
of macro 2 in partition 1, a sweep step is granted in a cycle in which a readout holds
port A. The step then reads the readout's word, and the decay of that word is written to
the step's own address. The old ``hazards`` step read lit rows of the vectorscope picture
during its decay, but that picture's counts are mostly 1, which decay to 0 at shift 2 like
the empty words around them, so the word written in the wrong place had the right value.
Reading every macro in turn during that decay did not change this. The new
step draws four bands of full-height spans, so every macro holds counts of 1 to 4 that
fall with the level, and reads eight words of a top-band level of every macro in turn
while a decay at shift 2 runs. The exact raster after the sweep then differs wherever a
step took the readout's 0 for its own word:

.. code-block:: text

   100: ERROR 1291829.4 ns core cycle 133069: bands after a decay with a readout of every
        macro: word L=25 C=76..79 read 00000000, expected 03030303..03030303

``signoff run signoff/rast_top.toml --only mutants -j 3 --out build/tbw-mutants``, default
seed, RTL 326e166, with the testbench as it now stands:

.. list-table::
   :header-rows: 1

   * - group
     - caught before (first run with the wake-up cases)
     - caught after
     - bar
   * - all modules
     - 26 of 30 (87%)
     - 26 of 30 (87%)
     - 85%
   * - control logic
     - 17 of 20 (85%), two proved equivalent
     - 18 of 20 (90%), two proved equivalent
     - 70%

The survivors and why no test is added for them:

- 1, ``read_valid`` of the readout in partition 1 without its reset. The register sits
  behind the readout gate, which is open for the whole of a reset, and takes the reset
  value of the pin register at the first edge of the reset. Only a reset shorter than
  one core cycle shows it, and the interface specification asks for 200 ns.
- 9, the frame timer's saturation compare, a 24-bit counter that no short run fills.
- 20, the second stage of a partition reset synchronizer without its reset, which only
  delays a reset by one clock.
- 23, the reset term of the counter gate's enable stuck at 1, so the gate never closes.
  That costs power and changes no output. The command's proof did not settle it within
  its time.
- 93, the sweep's wait count starting at 2, so a sweep step passes after one RMW
  instead of three. The interface specification bounds the sweep only from above, as
  for mutant 21 of the partition draw.
- 106, the core configuration's capture enable stuck at 1. The held word does not
  change between the capture and the commit, so capturing it again changes nothing.

The ``hazards`` run grew from 233,536 to 280,938 core cycles, and its watchdog from 4 to
5 ms. The partition's own draw was not run again.

Release 1.0 draws
-----------------

The four sign-off runs of ``make signoff`` at commit 71f71cd drew with the default seed. The
top's draw is the one above, with the same survivors (1, 9, 20, 23, 93 and 106) in both builds:
26 of 30 and 18 of 20. The partition's draw, on the RTL with clock gating, is not the partition
draw recorded above; both builds gave 27 of 30 (all) and 19 of 20 (control), each bar passed,
with these survivors:

.. code-block:: text

   survivor 1 (all): rtl/partition/rast_rmw_engine.sv:207: 'request_valid | read_stage_valid |
     modify_valid | write_valid' stuck at 1 in '... | last_write_valid', in the logic of
     g_macro[2].u_rmw_engine.busy
   survivor 9 (all): rtl/common/rast_clock_gate.sv:9: u_update_gate.enable stuck at 1 at pin GATE
     of u_update_gate.u_gate
   survivor 21 (all): rtl/partition/rast_rmw_engine.sv:174: bit 0 of 'sweep_wait + 2'd1' stuck at 1
   survivor 110 (control): rtl/partition/rast_readout.sv:60: u_readout.read_valid is never reset

What they do, read from the RTL (no run was made for this note):

- 1 and 9 hold the partition's update clock gate open: the engine's ``busy`` term feeds the
  gate's enable (``update_enable`` in ``rast_partition``), and mutant 9 ties that enable high.
  The gated registers then take every clock edge. The eleven bench runs passed under both, so
  no checked port changed in them; what such a mutant surely changes is the idle power. These
  are weaknesses of the testbench: no run
  checks that a gate closes when its domain is idle, and ``make idle-power`` is not run per
  mutant. A check in the ``gating`` run that the update clock stops within a few cycles of the
  last span would catch both. That check now exists as ``make gate-check`` (see "Release
  survivors on the release testbench" below).
- 21 is the sweep step count discussed under "Partition draw" above.
- 110 is the readout's ``read_valid`` without its reset, the same fault as survivor 1 of the
  top's draw: it shows only under a reset shorter than one core cycle.

Release survivors on the release testbench
------------------------------------------

We drew both release draws again, default seed and unchanged configurations, on the working
tree at commit 67b9744. Its RTL, design files, sign-off configurations and testbench are those
of 71f71cd, and no run was added to the testbench (see the frame timer below).

.. code-block:: text

   signoff run signoff/rast_top.toml --only mutants -j 4
   signoff run signoff/rast_partition.toml --only mutants -j 4

.. list-table::
   :header-rows: 1

   * - level
     - group
     - caught
     - bar
     - survivors
   * - top
     - all modules
     - 26 of 30 (86.7%)
     - 85%
     - 1, 9, 20, 23
   * - top
     - control logic
     - 18 of 20 (90%), two more proved equivalent
     - 70%
     - 93, 106
   * - partition
     - all modules
     - 29 of 30 (96.7%), three set aside
     - 85%
     - 21
   * - partition
     - control logic
     - 19 of 20 (95%), one set aside
     - 70%
     - 110

The top's draw took 765 s and gave the same mutants, verdicts and catching runs as at the
release. The partition's took 330 s. Its mutants 1 and 9 were set aside this time, by the
command's rule for a change that shows only when a clock gate's test pin rises, and replaced by
31 and 32, which the ``throughput`` and ``overflow`` runs catch. The rule's proof, which the
command limits to 13 s of CPU, ended in 7.8 s for mutant 1 and 5.4 s for mutant 9 here. In the
release run both logs end without a verdict at about 20 s, so both mutants stayed survivors
there. Mutants 12 and 104 were set aside in both runs.

On the same tree ``signoff run signoff/rast_top.toml --only lock,design,bench,coverage -j 4``
passed. The bench check took 146 s with its build, and its eleven runs 13.5 s of CPU together,
and the coverage check 148 s.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - top 9
     - the frame timer wraps instead of stopping at 2^24 - 1
     - caught by the extra run ``timer_fill``, which does not fit the bench's own list
   * - top 1, partition 110
     - ``u_readout.read_valid`` without reset
     - no port shows it in functional use
   * - top 20
     - partition 0 enters reset one ``clk_core`` edge late
     - no port shows it
   * - top 93, partition 21
     - a sweep step passes fewer RMWs
     - the specification leaves the sweep's pace free
   * - top 106
     - the core configuration's staging register loads at every edge
     - differs only for a command cut by ``rst_fab_n``, whose outcome the specification leaves free
   * - top 23 (partition 1 and 9 at the release)
     - a clock gate held open
     - caught by the gate closing check (``make gate-check``) on the release's mutated designs,
       recorded in ``runs/gate_check.rst``

Frame timer saturation (top 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame timer counts ``clk_core`` cycles from 1 after a core reset or a frame start (from 2
after a timer request) and stops at 2^24 - 1. Mutant 9 lets the count wrap to 0. While the timer
is live a request restarts the count once it reaches ``TIMER_PERIOD``, which is at most
2^24 - 1, so the two differ only when the count reaches 2^24 - 1 with the timer off. That takes
16,777,214 core cycles (162.9 ms) without a frame start. When the timer is then switched on
it must request a decay at once ("Saaremaa-RAST interface", sections "Decay, clear and the
frame timer" and "Configuration crossing"). The mutant waits until its wrapped count reaches
the period.

A run that shows this leaves the design idle after the reset, with no video and the timer off,
for 16,779,216 core cycles. It then sets ``CTRL.decay_enable`` and ``CTRL.timer_enable`` with
``TIMER_PERIOD`` at its reset value of 3,500,000 and expects ``STATUS.sweep_active`` within 400
reads. We built it as a twelfth run in a copy of the testbench outside the repository, compiled
as the bench check compiles (Verilator 5.046, -O1). It passes on the RTL. It fails on mutant 9,
both with the mutant written into the RTL and on the command's mutated model of the release
draw:

.. code-block:: text

   ERROR 162919175.2 ns core cycle 16781950: timer after idle: no sweep seen in STATUS

Its cost, in CPU seconds on one core, against the eleven runs of the bench as it stands:

.. list-table::
   :header-rows: 1

   * - simulation
     - the filling run
     - the eleven runs
   * - RTL, all three clocks running
     - 86.8 s for 16.78 M core cycles
     - 15.7 s for 1.84 M core cycles
   * - RTL, ``clk_vid`` and ``clk_fab`` stopped during the wait
     - 54.7 s
     -
   * - top gatesim model of the final netlist, one start
     - 153.8 s
     - 95.1 s for four starts
   * - partition gatesim model of the final netlist, one start
     - about 270 s (16.1 s for 1 M cycles)
     - 194.6 s for four starts
   * - top mutated model, no mutant on
     - 134.1 s
     - 18.6 s
   * - top mutated model, mutant 9 on
     - 218.5 s, on a core shared with a compile
     -

The eleven-run figures come from the logs of ``make signoff`` at 71f71cd (release 1.0). The
others were measured while other jobs ran on the machine. An idle core cycle, with no video,
readout or sweep, costs 5.2 us of CPU time against 8.5 us on average over the eleven runs, so
the wait costs nearly as much inside an existing run as in a run of its own.

The sign-off manual keeps all runs under 40 s together, because gatesim and the mutant check
repeat them. The filling run alone takes 87 s, and 55 s with the two slower clocks stopped.
Gatesim runs it from four starts on two netlists at each level, about 1,230 s more at the top
and 2,160 s more in the partition, against 189 s and 387 s for all of today's gatesim runs. The
mutant check runs it twice with no mutant on and at least once for every mutant that passes
the other runs, at least 1,070 s more at the top (eight runs of 134 s). The run was therefore
not added to the bench's list.

It is now in the testbench as the run ``timer_fill`` and in ``signoff/rast_top.toml`` as the
top's extra bench, which the mutant check runs after the bench's own runs and which neither the
bench check nor gatesim repeats. The top's draw, run again with it
(``signoff run signoff/rast_top.toml --only mutants -j 4``, with the testbench and configuration
of commit 9ea57aa, on four cores), caught mutant 9 and left survivors 1, 20 and 23 (all) and 93 and 106 (control). The
check now took 1,309 s, against 765 s without the run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1309 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

A release counts the bench's own runs alone, so there mutant 9 stays a survivor of a long
counter, which the manual's bars allow for.

Read valid without reset (top 1, partition 110)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``read_valid`` is clocked by the readout gate, whose enable includes the partition's
synchronized reset. Both synchronizer stages reset at once, so that reset is asserted with
``rst_core_n`` and released only at the second ``clk_core`` edge after ``rst_core_n`` rises,
however short the pulse. The gate therefore passes at least one edge while the reset holds, and
at that edge ``read_valid`` loads ``pin_request``, which the reset has already cleared.
``data_valid`` and ``rd_valid`` are held in reset up to that edge, so no output differs at any
time. The earlier notes in this file, which say that a reset shorter than one core cycle shows
the mutant, are wrong for functional use. Only ``test_mode`` bypasses the synchronizer, and
``scan_en`` and ``test_mode`` are both 0 in functional use ("Saaremaa-RAST interface", sections
"Top ports" and "Test").

A probe run in a copy of the testbench applied random traffic with continuous display reads and
60 core resets at random phases, 40 of them 1.9 to 9.5 ns long and 20 of 200 ns. With
``read_valid`` unreset in all four partitions, ``disp_ready``, ``disp_valid`` and ``disp_data``
were the same at every one of 132,770 core edges as on the RTL, and the bench's checks passed.

Late reset of a partition synchronizer (top 20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``second_stage`` unreset, partition 0 enters reset at the first ``clk_core`` edge after
``rst_core_n`` falls instead of at once. The release is unchanged because the first stage still
resets at once. Every partition output lands in top registers that the top's own core
synchronizer has already reset, so the extra edge reaches no port. Its one lasting effect is a
macro write that completes at that edge, and the automatic clear writes every word before
``disp_ready`` rises ("Saaremaa-RAST interface", section "Resets"). In ``test_mode`` the
synchronizer is bypassed and the mutant has no effect. The probe run above gave the same port
trace with this change in all four partitions, the resets shorter than one cycle included.

Sweep pace (top 93, partition 21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition mutant 21 lets at most two RMWs pass a waiting sweep step instead of three (the count
runs 0, 1, 3). Top mutant 93 restarts the count at 2 after each granted step, so one RMW passes.
Both change only the order on port A while a step and an RMW wait in one macro. The sweep ends
sooner and waiting hits are written a little later.

"Saaremaa-RAST interface", section "Decay, clear and the frame timer", bounds the sweep from
above only (at most three RMWs pass a step, and it ends within 4,100 core cycles plus one per
readout), and leaves free which hits fall before or after the decay. ``STALL_CYCLES`` and
``WAIT_CYCLES`` count cycles whose number the specification does not fix for a sweep under
traffic, which is also why the overload case of the ``overflow`` run runs without decay. The
``workload`` run, with decay sweeps at full rate, passed under both mutants with no sample
dropped. A failing run would need a lower bound on the sweep's pace that the specification does
not give.

Note that the line budget ("Saaremaa-RAST plan", section "Line budget") assumes a sweep takes at
most one read slot in four from a busy macro. These mutants take one in three or one in two for
a shorter time. We did not search for video within the specification that overflows the FIFO
under them and not on the RTL.

Capture enable of the core configuration (top 106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its capture enable stuck at 1, ``destination_staging`` loads ``source_hold`` at every
edge of the crossing gate instead of once. The held word cannot change between the capture and
the commit, because the source sends again only after the acknowledge. The exception is
``rst_fab_n``, which returns the held word to its reset value at once. A fabric reset that
falls between the capture and the commit, before the core sees the fabric domain go into
reset, makes the mutant commit the reset value instead of the written word. The configuration
fields take their reset values two or three core cycles later anyway, but a ``COMMAND`` bit in
that word is lost.

The specification does not say whether a ``COMMAND`` still crossing when ``rst_fab_n`` is
asserted takes effect ("Saaremaa-RAST interface", sections "Configuration crossing" and
"Resets"), and the RTL keeps or drops it depending on when the reset falls. A probe run in a
copy of the testbench wrote ``COMMAND.clear_raster`` and asserted ``rst_fab_n`` for 200 ns at 0
to 400 ns after the write, in steps of 2 ns, then read ``STATUS.sweep_active``:

.. list-table::
   :header-rows: 1

   * - design
     - clear dropped
     - clear run
   * - RTL
     - 0 to 80 ns
     - 82 to 400 ns
   * - mutant in all four handshakes
     - 0 to 88 ns and 92 to 96 ns
     - 90 ns and 98 to 400 ns

The mutant moves a boundary by one or two core cycles, and the specification leaves that
boundary open, so no run can fail it without assuming more than the specification gives.

make signoff at 8e98c43
-----------------------

The sign-off runs of ``make signoff`` at commit 8e98c43 drew with the default seed on the
testbench with the fill run. The top's draw (4,462 s on three cores) caught mutant 9 through
the extra run and left 1, 20 and 23 (all) and 93 and 106 (control), 26 of 30 and 18 of 20 by
the bench's own runs. The partition's draw, in both builds, set aside 9 and 12 (all) and 104
(control) and left 1 and 21 (all) and 110 (control). Whether mutant 1 is set aside or survives
depends on whether the command's proof ends inside its CPU limit, which it did in the quieter
rerun above and did not here. Survivors 1 and 9 of the partition and 23 of the top are caught
by ``make gate-check`` (``runs/gate_check.rst``), and the others have the arguments above.

Release 1.1: make signoff at 13daa20
------------------------------------

The sign-off runs of ``make signoff`` at commit 13daa20 drew with the default seed on the
testbench. The frozen top's draw (3,778 s on three cores) caught mutant 9 through the fill run
and left 1, 20 and 23 (all) and 93 and 106 (control). The ECO top's draw (3,554 s) left 9 as
well, since the ECO build's sign-off configuration lists no extra bench run: the fill run was
added to the frozen top's configuration alone. The partition's draw, in both builds, set aside 1, 9 and 12 (all) and 104 (control) by
rule and redrew them, and left 21 (all) and 110 (control). The release runs on the same build
(``--release``, which counts the bench's own runs) left 1, 9, 20 and 23 (all) and 93 and 106
(control) at the top and 21 and 110 at the partition, in both builds. Survivors 9 (by the fill
run, in the frozen top's configuration) and 23 (by ``make gate-check``) are caught by the
project's own runs; the others have the arguments above.

The fill run was then added to the ECO top's configuration as well (commit 60871f5, after the
release). ``signoff run signoff/rast_top-eco.toml --only mutants -j 8`` with it, in the release
build's clone and into a folder of its own (1,004 s on eight cores), caught 9 and left 1, 20 and
23 (all) and 93 and 106 (control), the frozen top's draw.
