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

## Status

`make signoff` ran on a clean clone at commit 54153d1 (build folder empty at the start,
01:35), partition and top built from synthesis in the one run.

- **Partition: signed off and released in both builds.** SIGNOFF PASS for `rast_partition`
  and for its ECO on the kit's late update, `rast_partition-eco`, in that run, and both passed
  `signoff run --release` on that clone (`runs/signoff_partition.rst`, `runs/eco.rst`).
- **Top: not signed off.** The last complete top sign-off is that of the make signoff run at
  fab182f: every setup and hold item passed (worst report paths setup +0.668 ns, hold
  +0.036 ns), and clock port skew (0.686 ns), clock slew (184 ps on 9 pins), one antenna net
  and one FIFO output load (69 fF) were open. The flow changes below were each checked on
  development builds of the top (dev5, dev6: port skew 0.442 and 0.396 ns, clock slew 140 and 104 ps,
  no antenna net, FIFO loads within their limit); dev6 also showed a hold miss of 0.016 ns on 4
  `clk_vid` endpoints at the slow corner and the slew of one weak driver's far wire, which the
  last change takes. In the run at 54153d1 the top's detailed routing had not converged when
  this was written (shorts of five nets with the partitions' obstructions after its antenna
  rounds), so the top of that run has no sign-off (`runs/top_route.rst`).
- What the last round changed at the top (`runs/top_route.rst`), each from a cause read on the
  sign-off of the top of fab182f: the east arm's clock chain without its delay cell and the
  port registers' delay cells aimed at the clock's mean over all registers (port skew); far
  clock leaf buffers moved to their registers, the tree builder's cluster leaves included, and
  registers still far from their leaf given a buffer beside them (clock slew); a buffer with
  enough gate at every input port whose first cell stands far from its pin (antenna); a buffer
  at every FIFO pin whose net reaches far (macro load and slew); and a buffer beside every
  weakest-drive cell whose loads lie over 250 um away (slew).
- The top's ECO on the late update routes every signal net again in each round, and its
  antenna repair now aims 10% under the limit in two rounds (`runs/eco.rst`).

Items that are not met stand in `signoff/pending` with their figures. RTL freeze is
declared at commit 3b4922f; an RTL change after it names its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Figures come from the runs named in the table and the records in `runs/`. Rows that name no later run give the first pass, on layouts built before clock gating. Sign-off
timing is at every corner with extracted parasitics (1.12 and 0.88 of nominal RC at
the slow and fast corners), scan flops, clock gates, 5% derates and the uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 9.708 ns (103 MHz) | partition: setup +0.131 ns, hold +0.101 ns, every corner and mode | make signoff at 54153d1: signoff rast_partition (and --release) |
| | | partition, ECO build on the updated kit: setup +0.149 ns, hold +0.102 ns | make signoff at 54153d1: signoff rast_partition-eco (and --release) |
| | | top: every setup and hold item passes; worst report paths setup +0.668 ns, hold +0.036 ns | make signoff at fab182f: signoff rast_top (slack) |
| boundary timing, flat | no negative slack across the levels | func slow: setup +0.300 ns, hold +0.049 ns; func fast: setup +3.915 ns, hold +0.039 ns | make signoff at fab182f: make flat-timing |
| setup and hold uncertainty | 3% of period, 50 ps | in the SDC of every mode | sign-off sdc check, both levels |
| port budgets | video 6.1 ns, display 3.9 ns, AHB 10 ns | in the SDC, at the mean clock arrival | sign-off sdc check, both levels |
| partition size | about 16,000 cells (an estimate; the locked 32,000 is the sign-off size check's ceiling) | 15,829 logic cells at a coalescing depth of 7 (17,094 after synthesis with scan and ties) | part-synth e821285c, signoff rast_partition |
| top size | about 11,000 cells of its own (an estimate; the locked 22,000 is the ceiling) | about 11,800 logic cells | top-place at depth 8, a0985e94 |
| starting utilization | 52% at both levels | partition 52.4%, top 35.5% (miss, R9) | part-floorplan 55dd1c14; top: scripts/utilization.py on the make signoff top of 41b9334 |
| die | 1.6:1, 2x2 array, channels at most 25 um | 4,359.84 x 2,723.70 um, 1.601:1, channels 24.78 and 24.96 um | top check-floorplan |
| TopMetal2 left to the chip | no shape on TopMetal2 | none in either GDS | make check-topmetal2 on the make signoff build |
| full scan | every flop on a chain, one chain set per clock | partition 2,776 and top with partitions 13,365 scan flops, none off a chain; shift, capture and unload match the netlist's next state (0 mismatches in 76,974 bits) | make signoff at fab182f: make scan-sim, both levels |
| overflow at full-rate 1080i | 0 | 0 | testbench run workload |
| span rate | at least 990 per mille | 998 per mille | testbench run throughput |
| readout latency | at most 9 cycles | 8 cycles | testbench, every run |
| insertion delay | at most 5.1 ns (partition share 2.8 ns) | 3.664 ns at most on clk_core (top to partition pin 1.194 ns, partition pin to sinks 2.470 ns) | make signoff at fab182f: make insertion, slow corner |
| idle power | at most 15% of full load | 12.45% with clock gating, both levels routed with SPEF (11.90% on the top of 186a71c, 29.12% before gating) | make signoff at fab182f: make idle-power, runs/signoff_top.rst |
| static IR drop | at most 1.0% per rail at each level | partition 0.054% (0.65 mV) fed at its TopMetal1 pins; top 0.20% on VDD (2.35 mV) and 0.21% on VSS (2.48 mV), grid in one piece | signoff rast_partition; make signoff at fab182f: signoff rast_top (ir) |
| late kit update | no banned instance, at least 95% of the others kept in place | partition: 3,471 banned instances before, 0 after, 17,382 of 17,382 kept (100.00%); top: 3,488 before, 0 after, 14,128 of 14,129 kept (99.99%), routed with 0 violations, its sign-off not finished | make signoff at 54153d1: make part-eco; make signoff at fab182f: make top-eco, runs/eco.rst |
| global routing at the array centre | no overflow | 105 units on the top of 54153d1, 93 on fab182f, 66 on 186a71c (miss: not 0; 1,559 at 52191c3) | top 5_1_grt of the make signoff runs at 54153d1 and fab182f, runs/top_route.rst |

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It checks the reference model and the
generated test cases, runs `signoff run --only lock,design,bench,coverage` at both
levels and `--only mutants` at the top, takes the partition through global and
detailed placement, holds the placed partition to its constraints, macros, supplies and
floorplan targets, and runs early sign-off on the placed partition and on the
synthesized top.

`make signoff` runs outside CI. It builds both levels from a clean checkout to GDS,
writes the partition's views for the top one corner a session, runs `signoff` on both
levels and then the project's own checks (`make own-checks`): the four-state RTL run,
flat timing and clock insertion across the levels, the TopMetal2 check, the floorplan
and utilization checks, the idle power ratio and the scan simulation of both levels. It
then runs the ECO of the kit's late update on both frozen databases (`make part-eco`,
`make top-eco`), signs off the ECO build (`rast_partition-eco`, `rast_top-eco`) and runs
the same checks on it with the banned-instance count (`make own-checks-eco`). The steps
form a graph on fixed cores (top flow 0-7, ECO 8-11, sign-off 12-14), so the partition's
branch runs beside the top's, and a failed branch leaves the others running.

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` counts as signed
  off; the project does not reimplement any of its checks. Its own scripts cover what
  `signoff` does not judge: flat timing across the levels, the idle power ratio, scan
  chains, four-state behaviour after reset, TopMetal2 and the floorplan targets.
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
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | outline derivation, utilization, placed-database and floorplan checks, flat timing, insertion, idle power, scan simulation, four-state run, TopMetal2 check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
