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

**FIFO_LEVEL change, with the frozen build rebuilt.** `FIFO_LEVEL` could read a level above its
high-water mark: the mark followed the registered level one edge late and a clear set it to 0
with words stored. The mend makes both registers load from the same next level, and the
testbench run `fifo_level` reads the register at every `clk_fab` edge through both cases (it
fails on the frozen RTL). The frozen RTL, testbench and flow stay as they are, the change and
its test are patches in `eco/fifo_level/`, and `make top-fifo` copies the changed registers'
cones from the patched RTL's netlist into the frozen top's final database. The late-kit ECO of
the top starts from that database.

The frozen build is new. Its idle power ratio was 17.05% and its top failed sign-off's DRC,
routing, LVS and antenna items (the make signoff on a clean clone of commit bab0e29,
`runs/signoff_top.rst`). Two layout changes mend both:

- **Spare flops behind their own clock gate.** Each level's spare flops take their clock from
  one `sg13g2_lgcp_1` a domain that opens on `scan_en` alone, so they and the tree behind the
  gate stand still in functional operation (`flow/common/spares.tcl`, doc/plan.rst, spare
  cells; `runs/spares.rst`, `runs/idle_power.rst`). The partition's free branch gives up three
  more delay buffers to keep its pin registers with the gated ones.
- **Nets kept out of the partitions at the crossing.** Global routing drew nets that turn the
  crossing's corners through the partitions' corners, and the detailed router left Metal1
  shorts there. The top's global-route step gives such nets a repeater at the crossing, and a
  stage after the route routes any net still shorted with a partition again on guides over
  the channels (`flow/rast_top/crossing_repeaters.tcl`, `partition_shorts.tcl`,
  `route_partition_shorts.tcl`; `runs/top_route.rst`). The top ECOs do the same after their
  full route and cleanup.

Results, from the steps of `make signoff` run one by one in one build folder on commits 97c1f3d
(frozen build), 2d5e911 (FIFO_LEVEL ECO) and d1c792f (late-kit ECO), eight threads for the top
flow and the ECOs (`runs/signoff_top.rst`, `runs/signoff_partition.rst`, `runs/fifo_level.rst`,
`runs/eco.rst`). One `make signoff` from a clean checkout has not been run on these commits.

- `rast_partition` and `rast_partition-eco`: **SIGNOFF PASS** (setup +0.085 ns, hold +0.083 ns,
  clk_core port skew 0.447 ns; ECO build +0.082 ns, +0.082 ns, every cell kept). The partition's
  ECO was built a second time with the same flow when a top-only change to `flow/eco/eco.tcl`
  dated its inputs anew (`runs/signoff_partition.rst`).
- `rast_top`, the frozen top: DRC, LVS, routing and antenna now pass, with setup +0.534 ns and
  hold +0.006 ns, but sign-off fails its clock slew at one pin: 480 ps against 150 at
  `u_decay_sequencer.busy_centre[1]`, which placement put alone in the west arm 1,419 um from
  its clock driver. The clock hook built no spine for an arm net whose loads fill one far
  segment; commit c796134 mends the hook (seen to build the spine from this placement), and
  the frozen top needs its flow again from the clock tree on. Listed in `signoff/pending`
  (`runs/signoff_top.rst`). Own checks: idle power **13.33%** (17.05% before), flat timing,
  insertion, scan, gate check, four-state run, TopMetal2 and floorplans pass; model timing
  misses its 35 ps tolerance at one partition output (47 ps, listed).
- `rast_top-fifo`: the FIFO_LEVEL ECO on this frozen top routes clean and keeps 99.55% of the
  frozen cells. Its repair now swaps no pins and runs five rounds, since swaps judged on
  estimates left the high_water cone at -0.147 ns once routed (`runs/fifo_level.rst`); its own
  extraction reads +0.253 ns after round 5. Own checks (`make own-checks-fifo`): idle power
  **13.34%** (17.04% before), flat timing (func slow +0.370 ns setup, +0.131 ns hold; fast hold
  +0.041 ns), insertion, scan, the gate check with the `fifo_level` run, the four-state run,
  TopMetal2 and the kept-cell count pass; model timing misses at the same partition output as
  the frozen build. Its sign-off fails the same clock slew at `busy_centre[1]` (480.45 ps), since
  the ECO keeps the frozen top's placement and clock tree (listed in `signoff/pending`), and
  passes the other 30, DRC, LVS, routing, antenna and slack among them.
- `rast_top-eco`: the late-kit ECO from that FIFO_LEVEL top routed every net again in round 1,
  gave 15 nets repeaters at the crossing, and its detailed route stood at 267 violations after
  53 iterations; it was stopped with no database (`runs/eco.rst`). This build has no result with
  the changes, and its pending idle power row still names the build of commit df8534f.
- The top places no spare clusters (with them the top did not route, dev17 in
  `runs/spares.rst`), and the hold bit's metal ECO, which needs them, is outside make and CI. Its
  patches, scripts and configuration stay in `eco/hold/` and `flow/metal/` and run at commit
  d3eb825. The FIFO_LEVEL ECO's list of two crossing nets by name (`eco/fifo_level/crossing_nets.txt`,
  `flow/eco/crossing_repeaters.tcl`) is used by no build now and runs at commit aec5e4c.
- No `make handoff` and no release run have been made with these builds. The released design is
  release 1.1, below.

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
| idle power | at most 15% of full load | frozen build with the spare clock gate 13.33% (17.05% with the spare flops on the free clock, bab0e29); release 1.1 12.37%, its ECO build 12.42% (29.12% before gating, in an earlier run: `runs/idle_power.rst`) | make idle-power in make own-checks, build of commit 97c1f3d; make signoff at 13daa20 (release 1.1), both builds |
| static IR drop | at most 1.0% per rail at each level | partition 0.085% on VDD (1.02 mV) and 0.106% on VSS (1.27 mV), fed at its TopMetal1 pins; top 0.171% on VDD (2.05 mV) and 0.164% on VSS (1.97 mV); ECO build: partition 0.086% and 0.106%, top 0.178% and 0.169% | make signoff at 13daa20 (release 1.1): signoff, all four runs (ir) |
| late kit update | no banned instance, at least 95% of the others kept in place | partition: 3,471 banned instances before, 0 after, 17,382 of 17,382 kept (100.00%); top: 0 after, 14,023 of 14,029 kept (99.96%), both signed off with routing and DRC clean | make signoff at 13daa20 (release 1.1): make part-eco, make top-eco, make eco-banned, runs/eco.rst |
| global routing at the array centre | no overflow | 42 units on the frozen top of commit 97c1f3d, with nets cut through a partition's corner given repeaters and a stage that routes any still shorted again (0 violations after it); 131 in release 1.1 (97 in release 1.0; 1,559 at 52191c3) (miss, in signoff/pending) | top 5_1_grt of the build of commit 97c1f3d; make signoff at 13daa20 (release 1.1); runs/top_route.rst |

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
It ends with status 1 while listed misses stand (`signoff/pending`): on the builds of commits
97c1f3d to d1c792f, the frozen top's clock slew at one pin and model timing at one partition
output (`runs/signoff_top.rst`).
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
| `flow/` | ORFS configurations and hook scripts by level; `common/spares.tcl` places the partition's spare clusters and their clock gate; `eco/` the late kit ECO and the FIFO_LEVEL ECO (`fifo.mk`, `netlist_patch.tcl`); `metal/` the metal-only ECO (outside make; runs at d3eb825), whose `wires.tcl` the ECO rounds also read |
| `eco/fifo_level/` | the FIFO_LEVEL change's RTL and testbench patches and the registers whose cones it changes |
| `eco/hold/` | the hold bit's RTL and testbench patches, and the metal ECO build's sign-off configuration (outside make; run at d3eb825) |
| `scripts/` | the ECO's cone patch (`eco_cone.py`), outline derivation, utilization, placed-database, spare and floorplan checks, flat timing, timing views against flat timing, insertion, idle power, scan simulation, clock gate closing check, four-state run, TopMetal2 check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
