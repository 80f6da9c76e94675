#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"xcheck: {reason}")
    print("FAIL")
    sys.exit(1)


# OPTIONS
parser = argparse.ArgumentParser(description="Four-state simulation of rast_top in Icarus Verilog")
parser.add_argument("--out", default="build/xcheck", help="folder for the compiled model and logs")
parser.add_argument("--replace", action="append", default=[],
                    help="use this file in place of the RTL file of the same name")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=300, help="seconds for the compile and for the run")
options = parser.parse_args()
os.chdir(ROOT)
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)

# SOURCES
design = json.loads(Path("designs/rast_top.json").read_text())
sources = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        fail(f"no file matches {pattern}")
    sources += [match for match in matches if match not in sources]

for replacement in options.replace:
    names = [source for source in sources if Path(source).name == Path(replacement).name]
    if len(names) != 1 or not Path(replacement).is_file():
        fail(f"{replacement} replaces no RTL file")
    sources[sources.index(names[0])] = replacement
    print(f"xcheck: {names[0]} replaced by {replacement}")

# The macro wrapper takes the kit's functional SRAM model, and the clock gate the kit's cell.
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
sram = kit / "sg13g2_sram" / "verilog"
cells = kit / "sg13g2_stdcell" / "verilog"
models = [sram / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          cells / "sg13g2_stdcell.v"]
for model in models + [cells / "sg13g2_udp.v"]:
    if not model.is_file():
        fail(f"missing kit model {model}")

# COMPILE
# Icarus has no $past and no concurrent assertions, so the RTL's assertions are left out here.
# The Verilator bench still runs them.
image = out / "rast_xcheck_tb.vvp"
compile_command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "rast_xcheck_tb",
                   "-o", str(image), "tb/rast_xcheck_tb.sv", *sources, str(cells / "sg13g2_udp.v")]
for model in models:
    compile_command += ["-l", str(model)]
(out / "compile.cmd").write_text(" ".join(compile_command) + "\n")
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=options.timeout)
except FileNotFoundError:
    fail("iverilog is not on PATH")
except subprocess.TimeoutExpired:
    fail(f"compile took over {options.timeout} s")
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0 or not image.is_file():
    print((compiled.stdout + compiled.stderr).strip()[-3000:])
    fail(f"compile failed, see {out / 'compile.log'}")

# RUN
run_command = ["vvp", "-n", str(image), f"+seed={options.seed}"]
(out / "run.cmd").write_text(" ".join(run_command) + "\n")
try:
    run = subprocess.run(run_command, capture_output=True, text=True, timeout=options.timeout)
except FileNotFoundError:
    fail("vvp is not on PATH")
except subprocess.TimeoutExpired:
    fail(f"simulation took over {options.timeout} s")
log = run.stdout + run.stderr
(out / "run.log").write_text(log)

# VERDICT
lines = [line for line in log.splitlines() if line.strip()]
for line in lines:
    if line.startswith("XCHECK"):
        print(line)
verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
if run.returncode != 0:
    fail(f"vvp ended with code {run.returncode}, see {out / 'run.log'}")
if any("error" in line.lower() and not line.startswith("XCHECK") for line in lines):
    fail(f"the simulator reported an error, see {out / 'run.log'}")
if len(verdicts) != 1:
    fail(f"the testbench gave {len(verdicts)} verdicts, see {out / 'run.log'}")
if verdicts[0] != "XCHECK PASS" or any(line.startswith("XCHECK unknown") for line in lines):
    fail(verdicts[0].removeprefix("XCHECK FAIL ").strip())
print("PASS")
