#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
import time
from glob import glob
from pathlib import Path

from idle_power import ROOT, SRAM, SRAM_NAME, STDCELL, CheckError, cell_models, require, run

GATES = 20
LINE = re.compile(r"^GATECHECK gate (.+?)\s+found (\d+) windows (\d+) worst (\d+) bound (\d+) "
                  r"violations (\d+) passes \d+$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock gates close within their bounds in idle windows.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--part-netlist", type=Path)
    parser.add_argument("--mutated", type=Path, help="mutants folder of a sign-off run")
    parser.add_argument("--mutants", default="none", help="mutant numbers, 'none' for the unmutated design")
    parser.add_argument("--runs", default="", help="testbench runs, default every run of the top's sign-off bench")
    parser.add_argument("--design", type=Path, default=Path("designs/rast_top.json"),
                        help="design description whose bench runs are checked, for the metal ECO build its own")
    parser.add_argument("--testbench", type=Path, default=Path("tb/rast_top_tb.sv"),
                        help="testbench source, for the metal ECO build the patched copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=3600)
    return parser.parse_args()


def verilator(sources, work, arguments, defines=()):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               *[f"-D{define}" for define in defines], "-j", "3", "--top-module", "rast_top_tb",
               "-Mdir", work / "obj", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *sources]
    _, seconds = run(command, work / "build.log", arguments.build_timeout)
    print(f"build {work.name}: {seconds:.0f} s", flush=True)
    return require(work / "obj/bench", "bench binary")


def kit_sources(work, netlists):
    return [cell_models(work, netlists), require(STDCELL / "verilog/sg13g2_udp.v", "cell primitives"),
            require(SRAM / f"verilog/{SRAM_NAME}.v", "SRAM model"),
            require(SRAM / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "SRAM core model")]


def rtl_sources(design_file):
    design = json.loads((ROOT / design_file).read_text())
    return [Path(path) for pattern in design["files"] for path in sorted(glob(str(ROOT / pattern)))]


# The sign-off bench of a mutant draw is rebuilt from its own command, with the repository's
# files in place of the clone that sign-off ran in and the gate check added.
def mutated_sources(folder):
    command = shlex.split(require(folder / "bench0/build.log.cmd", "mutant bench command").read_text())
    if command[0] != "cd" or command[2] != "&&":
        raise CheckError(f"unexpected mutant bench command in {folder}")
    clone = command[1].rstrip("/") + "/"
    sources = []
    for item in command[3:]:
        if not item.endswith((".sv", ".v")):
            continue
        path = Path(str(ROOT) + "/" + item[len(clone):]) if item.startswith(clone) else Path(item)
        sources.append(require(path, "mutant bench source"))
    flat = not re.search(r"^module rast_partition\b", require(folder / "mutated.v", "mutated design").read_text(), re.M)
    return sources, flat


def bench_run(binary, work, test, arguments, mutant):
    command = [binary, f"+verilator+seed+{arguments.seed}", f"+test={test}", "+period_ns=9.708"]
    log = work / f"{test}.log"
    if mutant is not None:
        command.append(f"+signoff_mutant={mutant}")
        log = work / f"mutant{mutant}_{test}.log"
    try:
        text, seconds = run(command, log, arguments.run_timeout)
    except CheckError as error:
        text = log.read_text(errors="replace") if log.is_file() else ""
        if "GATECHECK" not in text:
            raise
        seconds = 0.0
        print(f"run {test}: {error}")
    return text, seconds


def check_runs(binary, work, arguments, mutant, flat):
    totals = {}
    failures = []
    plusargs = json.loads((ROOT / arguments.design).read_text())["bench"]["plusargs"]
    tests = arguments.runs.split(",") if arguments.runs else [item.split("=", 1)[1] for item in plusargs]
    for test in tests:
        text, seconds = bench_run(binary, work, test, arguments, mutant)
        lines = text.splitlines()
        gates = [LINE.match(line) for line in lines if line.startswith("GATECHECK gate ")]
        if len(gates) != GATES or not all(gates):
            raise CheckError(f"{test}: {len(gates)} gate summary lines, expected {GATES}")
        verdict = "PASS" if "GATECHECK PASS" in lines else "FAIL"
        bench = "BENCH PASS" if "BENCH PASS" in lines else "bench did not pass"
        label = test if mutant is None else f"{test} mutant {mutant}"
        print(f"run {label}: {seconds:.0f} s, gate check {verdict}, {bench}", flush=True)
        errors = [line for line in lines if line.startswith("GATECHECK ERROR")]
        for line in errors[:6]:
            print(f"  {line}")
        if len(errors) > 6:
            print(f"  {len(errors) - 6} more GATECHECK ERROR lines in the run log")
        if verdict != "PASS":
            failures.append(f"{test}: gate check failed")
        if bench != "BENCH PASS" and mutant is None:
            failures.append(f"{test}: {bench}")
        for match in gates:
            name, found, windows, worst, bound, violations = match.groups()
            entry = totals.setdefault(name, {"found": set(), "windows": 0, "worst": 0, "bound": int(bound),
                                             "violations": 0})
            entry["found"].add(int(found))
            entry["windows"] += int(windows)
            entry["worst"] = max(entry["worst"], int(worst))
            entry["violations"] += int(violations)

    # SUMMARY
    print(f"{'gate':12s} {'windows':>8s} {'worst':>6s} {'bound':>6s} {'violations':>10s}")
    for name, entry in totals.items():
        print(f"{name:12s} {entry['windows']:8d} {entry['worst']:6d} {entry['bound']:6d} {entry['violations']:10d}")
        if entry["found"] != {1}:
            failures.append(f"{name} gate found {sorted(entry['found'])} times")
        flat_skip = flat and name.startswith(("update", "sweep", "readout "))
        if entry["windows"] == 0 and not flat_skip:
            failures.append(f"{name} gate is checked in no idle window")
    if flat:
        print("partition gates not judged: the flattened top has no partition ports")
    return failures


def main():
    arguments = parse_arguments()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    checker = require(ROOT / "tb/rast_gate_check.sv", "gate check")
    testbench = require(ROOT / arguments.testbench, "testbench")

    # BUILD
    defines = []
    if arguments.mutated:
        sources, flat = mutated_sources(arguments.mutated.resolve())
        if flat:
            defines.append("GATE_CHECK_FLAT")
        sources.insert(sources.index(next(path for path in sources if path.name == "rast_top_tb.sv")) + 1, checker)
        sources = [testbench if path.name == "rast_top_tb.sv" else path for path in sources]
    elif arguments.rtl:
        sources = kit_sources(work, []) + rtl_sources(arguments.design) + [testbench, checker]
    elif arguments.top_netlist and arguments.part_netlist:
        netlists = [require(arguments.top_netlist, "top netlist"), require(arguments.part_netlist, "partition netlist")]
        sources = kit_sources(work, netlists) + netlists + [testbench, checker]
    else:
        raise CheckError("give --rtl, both netlists, or --mutated")
    binary = verilator(sources, work, arguments, defines)

    # RUNS
    if not arguments.mutated:
        failures = check_runs(binary, work, arguments, None, flat=False)
    else:
        failures = []
        for mutant in arguments.mutants.split(","):
            number = None if mutant == "none" else int(mutant)
            found = check_runs(binary, work, arguments, number, flat="GATE_CHECK_FLAT" in defines)
            if number is None:
                failures += found
            elif found:
                print(f"mutant {number}: caught")
            else:
                failures.append(f"mutant {number} not caught")
    print(f"total {time.monotonic() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
