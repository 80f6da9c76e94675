# Saaremaa-RAST

Saaremaa-RAST is the waveform and vectorscope trace rasterizer of a broadcast waveform
monitor ASIC. It takes 1080i 4:2:2 YCbCr video, draws it as a luma waveform or a Cb/Cr
vectorscope into an 8-bit raster of 256 by 256 pixels with per-frame decay, and serves the
raster to the display controller. It is built on IHP SG13G2 at 103 MHz as a top
(`rast_top`) and four copies of one hardened partition (`rast_partition`), with 17
two-port 1024x32 SRAMs. The specification is `doc/plan.rst` with `doc/interface.rst`;
`doc/design_review.rst` keeps the review table and `doc/integration.rst` the notes for
chip integration.

![Routed top: west strip with the input FIFO, four partitions, channels](doc/images/rast_top_routed.png)

*The routed frozen top of release 1.1 (`make top-routed-picture` on the make signoff run at 13daa20).*

## Status

**FIFO_LEVEL change, in progress.** `FIFO_LEVEL` could read a level above its high-water mark:
the mark followed the registered level one edge late and a clear set it to 0 with words stored.
The mend makes both registers load from the same next level, and the testbench run `fifo_level`
reads the register at every `clk_fab` edge through both cases (it fails on the frozen RTL). New
runs of the top with the change did not route (`runs/top_route.rst`), so the change goes into the
frozen top by ECO (`runs/fifo_level.rst`). The frozen RTL, testbench and flow stay as they were,
the change and its test are patches in `eco/fifo_level/`, and `make top-fifo` copies the changed
registers' cones from the patched RTL's netlist into the frozen top's final database. The late-kit
ECO of the top starts from that database. Where this stands, from the builds of commits 2172dec
and later (steps run one by one, eight threads for the top flow and the ECO):

- `rast_partition` and `rast_partition-eco`: SIGNOFF PASS on the partition build of that run
  (setup +0.122 ns, hold +0.081 ns; ECO build +0.095 ns, +0.096 ns, every cell kept). The ECO
  partition was built again at commits dee8be5 and fad7bf3 with the same database.
- `rast_top`, the frozen top without the change: its detailed route ends on Metal1 shorts
  of two nets that turn the crossing's corners over partitions 1 and 3, and sign-off fails
  routing (6 shorts), DRC (19 faults of rule M1.b where one of those wires runs inside
  partition 3), LVS at the same wires and one antenna net. Timing, equivalence, crossings, the
  bench and the rest pass. Its idle power ratio (`make own-checks`) is 17.05%, as below. These
  stand in `signoff/pending`, with figures from `make signoff` on a clean clone of commit
  bab0e29 (`runs/signoff_top.rst`).
- `rast_top-fifo`, the top with the change: **SIGNOFF PASS** (31 passed; setup +0.158 ns,
  hold +0.059 ns, every corner and mode), on the database of `make top-fifo` at commit c87e51f.
  The ECO routes clean, with two repeaters at the crossing for the nets that the frozen route
  shorted, and repairs setup to a margin of 0.25 ns (a first clean database missed flat timing by
  0.082 ns on the new cone). Own checks on it (`make own-checks-fifo`): the four-state run,
  flat timing (func slow +0.155 ns setup, fast +0.060 ns hold), insertion, TopMetal2, the scan
  simulation, the gate check, model timing and the kept-cell count (99.55%) pass; the idle
  power ratio fails at 17.04% against 15%, as the frozen top of the same build does (17.05%).
  The rise over release 1.1 (12.37%) is the clock of the partitions' spare flops: their
  free-running branches take 2.36 to 4.98 mW at idle, and without them the ratio would be
  14.87% to 12.33%. It stands in `signoff/pending` (`runs/fifo_level.rst`).
- `rast_top-eco`, the late-kit ECO of the FIFO_LEVEL top (`make top-eco` at commit df8534f):
  **SIGNOFF PASS** (31 passed; setup +0.033 ns, hold +0.045 ns, clk_core port skew 0.378 ns),
  routed clean, 0 banned instances, 99.90% of the other cells kept. The change's cone is
  resized apart in rounds 2 and 3 (footprint-matched repair left it at -0.123 ns), and a fourth
  round gives the performance counters' clock gate feed back its FIFO_LEVEL-top route, which
  round 1's full route drew twice as long (port skew 0.525 ns without it). The partition's
  sign-off was run again on the GDS that the top reads (SIGNOFF PASS). Own checks: flat timing
  (+0.031 ns, +0.067 ns), insertion, TopMetal2, the scan simulation, the gate check, banned and
  kept cells, spares and model timing pass; idle power 17.18% fails, as above, and stands in
  `signoff/pending`. Its layout: `doc/images/rast_top_eco_routed.png` (`make
  top-eco-picture` on that build).
- Hand-off: `make handoff` on these databases wrote the views of both builds with the change
  at both levels and read each back. The supply netlists equal the databases that sign-off's
  LVS passed, and the chip-level read of the top's views has positive slack at every port
  group (setup +2.789 ns and hold +0.143 ns at worst for `rast_top-fifo`, +2.546 ns and
  +0.140 ns for `rast_top-eco`). No release run has been made with the change.
- The top places no spare clusters in this release (with them the top did not route, dev17 in
  `runs/spares.rst`), and the hold bit's metal ECO, which needs them, is outside make and CI. Its
  patches, scripts and configuration stay in `eco/hold/` and `flow/metal/` and run at commit
  d3eb825, where `make signoff` builds it and CI runs its bench. The partition keeps its spares.

The released design is release 1.1, below.

**Release 1.1.** `make signoff` ran on a clean clone of commit 13daa20 (build folder empty at
the start, 00:16; it ended at 03:06 with status 0). In that one run both levels were built from
synthesis on the kit as released, both were re-closed by ECO on the kit's late update, and all
four sign-off runs and the project's own checks on both builds ran:

- **Frozen build, signed off:** SIGNOFF PASS for `rast_partition` and `rast_top`. Top: setup
  +0.388 ns, hold +0.062 ns, clock port skew 0.342 ns, clock slew 98 ps, no antenna net, DRC and
  LVS clean (`runs/signoff_top.rst`). `make own-checks` passed: the four-state run, flat timing
  across the levels in both modes at both corners, insertion, the Liberty views against flat
  timing, TopMetal2, floorplan, idle power (12.37%), the scan simulation of both levels and the
  clock gate closing check on the routed netlists.
- **ECO build on the late kit update, signed off:** SIGNOFF PASS for `rast_partition-eco` and
  `rast_top-eco`. 0 banned instances at either level, 100.00% (partition) and 99.96% (top) of
  the other standard-cell instances kept in place; top setup +0.651 ns, hold +0.030 ns.
  `make own-checks-eco` passed, idle power 12.42% (`runs/eco.rst`).
- **Release bars:** `signoff run --release` gave SIGNOFF PASS for all four on the same build
  (`runs/signoff_top.rst`, `runs/signoff_partition.rst`). The release's design, flow and
  constraints are those of 13daa20. Later commits change records, and one sign-off
  configuration: the ECO top's now lists the frame timer's fill run for its mutant check, as
  the frozen top's does, and then catches mutant 9 too (`runs/mutants.rst`).
- **Hand-off views:** `make handoff` built every view of both builds and both levels from this
  run, read each one back, held the supply netlists to the databases that sign-off's LVS
  passed, and read the top's views as a chip flow reads a hard macro, with positive slack at
  every port group in both modes at both corners (`doc/integration.rst`).
- **Open, listed in `signoff/pending`:** the top's starting utilization (35.5% against 52%,
  design review R9) and the global route's overflow before detailed routing (131 units, so the
  top flow keeps `-allow_congestion`; detailed routing converges to 0 violations on it).
  Neither fails a sign-off check; both stand there with their causes.

**Changed since release 1.0 (commit 71f71cd).** The abstracts of both levels carry antenna
areas, so the top's antenna check sees the partition's gates, and the top flow repairs antennas
after global routing in place of the 348 boundary diodes. The Liberty views are written at the
top's input slews with derated checks and measured clock tree paths, and `make model-timing`
holds them to flat timing within 35 ps; the top also gets a min view per corner and a
chip-level SDC. `make gate-check` checks that every clock gate closes in the testbench's idle
windows, on the RTL and the netlists, and the testbench fills the frame timer in an extra
mutant run. The top ECO repairs again on placement parasitics where the incremental route
leaves a net without a tree (RSZ-0074), and checks the whole layout with `drt::check_drc` after
each detailed route. The RTL, the outlines, the pin order, the constraints and the targets are
those of release 1.0. Release 1.0's records stay in `runs/`.

Items that are not met stand in `signoff/pending` with their figures. RTL freeze is
declared at commit 3b4922f; an RTL change after it names its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Figures come from the runs named in the table and the records in `runs/`. Rows that name no later run give the first pass, on layouts built before clock gating. Sign-off
timing is at every corner with extracted parasitics (1.12 and 0.88 of nominal RC at
the slow and fast corners), scan flops, clock gates, 5% derates and the uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 9.708 ns (103 MHz) | partition: setup +0.131 ns, hold +0.101 ns, every corner and mode | make signoff at 13daa20 (release 1.1): signoff rast_partition |
| | | partition, ECO build: setup +0.149 ns, hold +0.102 ns | make signoff at 13daa20 (release 1.1): signoff rast_partition-eco |
| | | top: setup +0.388 ns, hold +0.062 ns, every corner and mode | make signoff at 13daa20 (release 1.1): signoff rast_top |
| | | top, ECO build: setup +0.651 ns, hold +0.030 ns | make signoff at 13daa20 (release 1.1): signoff rast_top-eco |
| boundary timing, flat | no negative slack across the levels | func slow: setup +0.300 ns, hold +0.288 ns; func fast: setup +3.943 ns, hold +0.061 ns | make signoff at 13daa20 (release 1.1): make flat-timing |
| | | ECO build: func slow +0.233 ns, +0.119 ns; func fast +3.886 ns, +0.044 ns | make signoff at 13daa20 (release 1.1): make own-checks-eco |
| setup and hold uncertainty | 3% of period, 50 ps | in the SDC of every mode | sign-off sdc check, all four runs |
| port budgets | video 6.1 ns, display 3.9 ns, AHB 10 ns | in the SDC, at the mean clock arrival | sign-off sdc check, all four runs |
| clock port skew and slew | port registers within 0.5 ns of the clock's mean (clk_fab 0.6 ns); clock slew at most 150 ps | frozen top: 0.342 ns, 98 ps; ECO top: 0.307 ns, 102 ps | make signoff at 13daa20 (release 1.1): signoff rast_top and rast_top-eco (clocks) |
| partition size | about 16,000 cells (an estimate; the locked 32,000 is the sign-off size check's ceiling) | 15,829 logic cells at a coalescing depth of 7 (17,094 after synthesis with scan and ties) | part-synth e821285c, signoff rast_partition |
| top size | about 11,000 cells of its own (an estimate; the locked 22,000 is the ceiling) | about 11,800 logic cells (12,980 counted by sign-off's size check) | top-place at depth 8, a0985e94; make signoff at 13daa20 (release 1.1): signoff rast_top (size) |
| starting utilization | 52% at both levels | partition 52.4%, top 35.5% at the floorplan, 36.6% placed (miss, R9) | part-floorplan 55dd1c14; top: scripts/utilization.py in the make signoff at 13daa20 (release 1.1) |
| die | 1.6:1, 2x2 array, channels at most 25 um | 4,359.84 x 2,723.70 um, 1.601:1, channels 24.78 and 24.96 um | make signoff at 13daa20 (release 1.1): top check-floorplan |
| TopMetal2 left to the chip | no shape on TopMetal2 | none in any of the four GDS | make signoff at 13daa20 (release 1.1): make check-topmetal2, both builds |
| full scan | every flop on a chain, one chain set per clock | partition 2,776 and top with partitions 13,365 scan flops, none off a chain; shift, capture and unload match the netlist's next state (0 mismatches in 76,974 bits), in both builds | make signoff at 13daa20 (release 1.1): make scan-sim, both levels, both builds |
| overflow at full-rate 1080i | 0 | 0 | testbench run workload |
| span rate | at least 990 per mille | 998 per mille | testbench run throughput |
| readout latency | at most 9 cycles | 8 cycles | testbench, every run |
| insertion delay | at most 5.1 ns (partition share 2.8 ns) | 3.680 ns at most on clk_core (top to partition pin 1.209 ns, partition pin to sinks 2.470 ns); ECO build 3.817 ns | make signoff at 13daa20 (release 1.1): make insertion, slow corner, both builds |
| idle power | at most 15% of full load | 12.37% with clock gating, both levels routed with SPEF; ECO build 12.42% (29.12% before gating, in an earlier run: `runs/idle_power.rst`) | make signoff at 13daa20 (release 1.1): make idle-power, both builds |
| static IR drop | at most 1.0% per rail at each level | partition 0.085% on VDD (1.02 mV) and 0.106% on VSS (1.27 mV), fed at its TopMetal1 pins; top 0.171% on VDD (2.05 mV) and 0.164% on VSS (1.97 mV); ECO build: partition 0.086% and 0.106%, top 0.178% and 0.169% | make signoff at 13daa20 (release 1.1): signoff, all four runs (ir) |
| late kit update | no banned instance, at least 95% of the others kept in place | partition: 3,471 banned instances before, 0 after, 17,382 of 17,382 kept (100.00%); top: 0 after, 14,023 of 14,029 kept (99.96%), both signed off with routing and DRC clean | make signoff at 13daa20 (release 1.1): make part-eco, make top-eco, make eco-banned, runs/eco.rst |
| global routing at the array centre | no overflow | 131 units on the top (97 in release 1.0, with the boundary diodes; 105 at 54153d1, 93 at fab182f, 66 at 186a71c; 1,559 at 52191c3); detailed routing converged to 0 (miss, in signoff/pending) | top 5_1_grt of the make signoff at 13daa20 (release 1.1), runs/top_route.rst |

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It checks the reference model and the
generated test cases, runs `signoff run --only lock,design,bench,coverage` at both
levels and on the FIFO_LEVEL build's patched sources (`make bench-fifo`) and `--only mutants`
at the top, takes the
partition through global and detailed placement, holds the placed partition to its
constraints, macros, supplies, spare plan and floorplan targets, and runs early sign-off on
the placed partition and on the synthesized top.

`make signoff` runs outside CI. It builds both levels from a clean checkout to GDS,
writes the partition's views for the top one corner a session, runs `signoff` on both
levels and then the project's own checks (`make own-checks`): the four-state RTL run,
flat timing and clock insertion across the levels, the Liberty views against flat timing
(`make model-timing`), the TopMetal2 check, the floorplan and utilization checks, the idle
power ratio, the scan simulation of both levels and the clock gate closing check on the
routed netlists (`make gate-check`). It then puts the FIFO_LEVEL change into the frozen top
by ECO (`make fifo-synth`, `make top-fifo`), signs that build off (`rast_top-fifo`) and runs
the same checks on it with the patched bench and RTL (`make own-checks-fifo`). Last, it runs
the ECO of the kit's late update on the frozen partition and the FIFO_LEVEL top (`make
part-eco`, `make top-eco`), signs off the ECO build (`rast_partition-eco`, `rast_top-eco`)
and runs the same checks on it with the banned-instance count (`make own-checks-eco`). The steps
form a graph on fixed cores (top flow 0-7, ECO 8-11, sign-off 12-14), so the partition's
branch runs beside the top's, and a failed branch leaves the others running.
It ends with status 1 while the listed misses stand: the frozen top's sign-off fails on its
routing, DRC, LVS and antenna items, and the idle power ratio fails in each build's own
checks (`signoff/pending`; the run on a clean clone of commit bab0e29 is in
`runs/signoff_top.rst`).
At commit 13daa20 (release 1.1) it took 2 hours 50 minutes from an empty build folder.

`make handoff` (after `make signoff`) writes the views for chip integration from the final
databases of both builds that carry the FIFO_LEVEL change (`fifo`, on the kit as released, and
the late-kit ECO `eco`) and both levels: GDS, LEF abstract, Liberty and SPEF per corner,
Verilog netlists, SDC per mode (for the top also a chip-level SDC that needs no netlist) and the
pin order, and reads each one back. The top also gets a min Liberty view per corner for hold.
The SPEF is taken from the sign-off runs in `build/signoff` (extracted anew where none is
there), and the supply netlist is compared with the database that sign-off's LVS passed. The
top's views are then read as a chip flow reads a hard macro and timed against the port budgets.
The views are built, not committed; `doc/integration.rst` describes them.

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` counts as signed
  off; the project does not reimplement any of its checks. Its own scripts cover what
  `signoff` does not judge: flat timing across the levels, the timing views against flat
  timing, the idle power ratio, scan chains, clock gates closing when idle, four-state
  behaviour after reset, TopMetal2 and the floorplan targets.
- OpenROAD-flow-scripts with OpenROAD and Yosys (slang front end), OpenSTA (`sta`),
  Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and
  Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, SRAM, clock-gate and synchronizer wrappers), `partition`, `top` |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | reference model, its self-test, and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and hook scripts by level; `common/spares.tcl` places the partition's spare clusters; `eco/` the late kit ECO and the FIFO_LEVEL ECO (`fifo.mk`, `netlist_patch.tcl`); `metal/` the metal-only ECO (outside make; runs at d3eb825), whose `wires.tcl` the ECO rounds also read |
| `eco/fifo_level/` | the FIFO_LEVEL change's RTL and testbench patches and the registers whose cones it changes |
| `eco/hold/` | the hold bit's RTL and testbench patches, and the metal ECO build's sign-off configuration (outside make; run at d3eb825) |
| `scripts/` | the ECO's cone patch (`eco_cone.py`), outline derivation, utilization, placed-database, spare and floorplan checks, flat timing, timing views against flat timing, insertion, idle power, scan simulation, clock gate closing check, four-state run, TopMetal2 check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
