# Saaremaa-RAST

Saaremaa-RAST is the waveform and vectorscope trace rasterizer of a broadcast waveform
monitor ASIC. It takes 1080i 4:2:2 YCbCr video, draws it as a luma waveform or a Cb/Cr
vectorscope into an 8-bit raster of 256 by 256 pixels with per-frame decay, and serves the
raster to the display controller. It is built on IHP SG13G2 at 103 MHz as a top
(`rast_top`) and four copies of one hardened partition (`rast_partition`), with 17
two-port 1024x32 SRAMs. The specification is `doc/plan.rst` with `doc/interface.rst`;
`doc/design_review.rst` keeps the review table and `doc/integration.rst` the notes for
chip integration.

![Placed top: west strip with the input FIFO, four partitions, channels](doc/images/rast_top_placed.png)

## Status

The design is not signed off. Both levels are placed at full size from the RTL. The
partition has also been taken through clock tree and routing in a trial run at depth 7
(`runs/partition_route.rst`): no router violation, no global-route overflow, and in a
trial sign-off run one output setup check short by 6 ps, which the flow's setup margin now
covers. Clock trees of the top, routing of the top, GDS and the full sign-off runs of both
levels are the next work. Items that are not met stand in `signoff/pending` with their
figures.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records in `runs/`. Placed
slack is at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates and
the setup uncertainty, from placement parasitics with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 9.708 ns (103 MHz) | partition placed WNS +0.80 ns, TNS 0 | part-place 555d7599 (depth 7) |
| | | partition trial route, sign-off timing: setup +0.083 ns, hold +0.056 ns | signoff-part-layout on 5_2_route efebe7c6 |
| | | top placed WNS +1.16 ns, TNS 0 (partition views from the routed trial partition) | top-place fc7d7b94 |
| setup and hold uncertainty | 3% of period, 50 ps | in the SDC of every mode | early sign-off, both levels |
| port budgets | video 6.1 ns, display 3.9 ns, AHB 10 ns | in the SDC, at the mean clock arrival | early sign-off, both levels |
| partition size | about 16,000 cells | 15,829 logic cells at a coalescing depth of 7 | part-synth e821285c |
| top size | about 11,000 cells of its own | about 11,800 logic cells | top-place at depth 8, a0985e94 |
| starting utilization | 52% at both levels | partition 52.4%, top 35.2% (miss, R9) | part-floorplan 55dd1c14, top-floorplan fc7d7b94 |
| die | 1.6:1, 2x2 array, channels at most 25 um | 4,359.84 x 2,723.70 um, 1.601:1, channels 24.96 and 24.78 um | top-floorplan fc7d7b94 |
| overflow at full-rate 1080i | 0 | 0 | testbench run workload |
| span rate | at least 990 per mille | 998 per mille | testbench run throughput |
| readout latency | at most 9 cycles | 8 cycles | testbench, every run |
| insertion delay | at most 5.1 ns (partition share 2.8 ns) | partition 2.41 ns in its trial route; top not built yet | signoff-part-layout on 5_2_route efebe7c6 |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop | at most 2% per rail (1.0% per level) | partition 0.085% in its trial route, fed at its pins; top not measured | signoff-part-layout on 5_2_route efebe7c6 |

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It checks the reference model and the
generated test cases, runs `signoff run --only lock,design,bench` at both levels and
`--only mutants` at the top (27 of 30 and 17 of 20 caught, `runs/mutants.rst`), takes
the partition through global and detailed placement, holds the placed partition to its
constraints, macros, supplies and floorplan targets, and runs early sign-off on the
placed partition and on the synthesized top. `make part-final` and `make top-place`
build the later stages.

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` counts as signed
  off; the project does not reimplement any of its checks.
- OpenROAD-flow-scripts with OpenROAD and Yosys (slang front end), Verilator, KLayout
  and Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, SRAM, clock-gate and synchronizer wrappers), `partition`, `top` |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | reference model, its self-test, and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | outline derivation, utilization, placed-database and floorplan checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
