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

`make signoff` ran on a clean clone at commit 41b9334 (build folder empty at the start, 13:27).

- **Partition: signed off in both builds.** The clean-clone run built the partition byte for
  byte again (`6_final.odb` sha256 e8b03e955bdb) and gave SIGNOFF PASS for `rast_partition`
  and for its ECO on the kit's late update, `rast_partition-eco` (3,471 banned instances
  replaced, 100% of the others kept). Both builds passed `signoff run --release` at commit
  cb3083f, whose partition flow and RTL are the same (`runs/signoff_partition.rst`,
  `runs/eco.rst`).
- **Top: routed clean, not signed off.** This pass brought the crossing of the channels
  under global routing's capacity: overflow from 1,559 to 66 units (Metal1 in the channels,
  thinner supply stacks in the horizontal channel, clock tree and high-fanout nets split by
  arm of the crossing, buffers at the channel mouth, the core reset synchronizer at the
  crossing, global placement that converges; `runs/top_route.rst`). Detailed routing now
  converges: 0 violations after the first route (695 s) and its antenna rounds, on the top
  of commit 186a71c. Sign-off checks on that top (`signoff run --only`, all but the DRC deck
  and the project-level checks; `runs/signoff_top.rst`) pass routing, LVS, grid, IR (0.263%),
  macros, placement, parasitics, structure and crossings. Open: setup -0.748 ns and hold
  -0.012 ns, 6 slew and 16 load misses on long wires between the crossing and the strip and
  one fanout miss, clock port skew 1.63 ns at the display registers, 15 clock pins over the
  slew limit and one antenna net (`signoff/pending`). The full sign-off run of that top
  found nothing in its GDS with the kit's DRC deck (density not checked).
- The make signoff run's top branch was stopped and continued on the same clone with
  `make top-final` after flow changes (at a20fc45 from global routing, at 26fcf77 from
  synthesis, at 186a71c from the clock tree); the partition steps ran once, unstopped. The
  top's full sign-off run, its ECO, the ECO's sign-off and the project's checks on the top
  of 186a71c were running when this was written, and their results are not in this commit.

Items that are not met stand in `signoff/pending` with their figures. RTL freeze is
declared at commit 3b4922f; an RTL change after it names its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Figures come from the runs named in the table and the records in `runs/`. Rows that name no later run give the first pass, on layouts built before clock gating. Sign-off
timing is at every corner with extracted parasitics (1.12 and 0.88 of nominal RC at
the slow and fast corners), scan flops, clock gates, 5% derates and the uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 9.708 ns (103 MHz) | partition: setup +0.131 ns, hold +0.101 ns, every corner and mode | make signoff at 401b091: signoff rast_partition |
| | | partition, ECO build on the updated kit: setup +0.149 ns, hold +0.102 ns | make signoff at 401b091: signoff rast_partition-eco |
| | | top: setup -0.748 ns, hold -0.012 ns (miss; 36 of 39 slack items pass) | signoff rast_top --only on the top of commit 186a71c (make signoff clone at 41b9334, top continued) |
| boundary timing, flat | no negative slack across the levels | func slow: setup -0.797 ns, hold -0.011 ns (miss, the top's own long wires); func fast: setup +3.755 ns, hold +0.031 ns | make flat-timing on the top of 186a71c with the make signoff partition |
| setup and hold uncertainty | 3% of period, 50 ps | in the SDC of every mode | sign-off sdc check, both levels |
| port budgets | video 6.1 ns, display 3.9 ns, AHB 10 ns | in the SDC, at the mean clock arrival | sign-off sdc check, both levels |
| partition size | about 16,000 cells (an estimate; the locked 32,000 is the sign-off size check's ceiling) | 15,829 logic cells at a coalescing depth of 7 (17,094 after synthesis with scan and ties) | part-synth e821285c, signoff rast_partition |
| top size | about 11,000 cells of its own (an estimate; the locked 22,000 is the ceiling) | about 11,800 logic cells | top-place at depth 8, a0985e94 |
| starting utilization | 52% at both levels | partition 52.4%, top 35.5% (miss, R9) | part-floorplan 55dd1c14; top: scripts/utilization.py on the make signoff top of 41b9334 |
| die | 1.6:1, 2x2 array, channels at most 25 um | 4,359.84 x 2,723.70 um, 1.601:1, channels 24.78 and 24.96 um | top check-floorplan |
| TopMetal2 left to the chip | no shape on TopMetal2 | none in either GDS | make check-topmetal2 on the make signoff build |
| full scan | every flop on a chain, one chain set per clock | partition 2,776 and top with partitions 13,365 scan flops, none off a chain; shift, capture and unload match the netlist's next state (0 mismatches in 76,974 bits) | make scan-sim on the top of 186a71c and the make signoff partition |
| overflow at full-rate 1080i | 0 | 0 | testbench run workload |
| span rate | at least 990 per mille | 998 per mille | testbench run throughput |
| readout latency | at most 9 cycles | 8 cycles | testbench, every run |
| insertion delay | at most 5.1 ns (partition share 2.8 ns) | 4.458 ns at most on clk_core (top to partition pin 1.16 ns, partition pin to sinks 2.47 ns) | make insertion on the top of 186a71c, slow corner |
| idle power | at most 15% of full load | 11.90% with clock gating, both levels routed with SPEF (11.83% on the top of 52191c3, 29.12% before gating) | make idle-power on the top of 186a71c, runs/idle_power.rst, runs/signoff_top.rst |
| static IR drop | at most 1.0% per rail at each level | partition 0.054% (0.65 mV) fed at its TopMetal1 pins; top 0.263% (3.15 mV), grid in one piece | signoff rast_partition; signoff rast_top --only on the top of 186a71c |
| late kit update | no banned instance, at least 95% of the others kept in place | partition: 3,471 banned instances before, 0 after, 17,382 of 17,382 kept (100.00%); top: 3,462 banned before, ECO not finished | make signoff at 401b091: make part-eco; make top-eco on the same build, runs/eco.rst |
| global routing at the array centre | no overflow | 66 units on the top of 186a71c, 70 on 26fcf77, 106 on a20fc45 (miss: not 0; 1,559 at 52191c3); detailed routing converges to 0 violations | top 5_1_grt of each build on the make signoff clone, runs/top_route.rst |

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
