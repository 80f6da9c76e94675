#!/bin/sh
# Arguments: MODELS OUT [RUN ...]. MODELS holds the kit's SRAM and clock gate models in a form
# Verilator reads, such as models.sv in the bench folder of a sign-off run.
set -e
models=$1
out=$2
shift 2
runs=${*:-gating registers sweeps reset_alone}
mkdir -p "$out"

files=$(python3 -c 'import glob, json; design = json.load(open("designs/rast_top.json")); print(" ".join(path for pattern in design["files"] for path in sorted(glob.glob(pattern))))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module rast_top_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
  --output-split-cfuncs 1000 "$models" $files tb/rast_top_tb.sv tb/rast_gate_probe.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

for run in $runs; do
  "$out/obj/bench" +verilator+seed+1 +test="$run" +period_ns=9.708 > "$out/$run.log" 2>&1 || true
  grep -h "^PROBE phase\|mark\|BENCH" "$out/$run.log" | sed "s/^/$run: /"
done
