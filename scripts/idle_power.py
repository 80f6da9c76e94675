#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
STDCELL = KIT / "sg13g2_stdcell"
SRAM = KIT / "sg13g2_sram"
SRAM_NAME = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
TOP_FINAL = "build/top/results/ihp-sg13g2/rast_top/base"
PART_FINAL = "build/part/results/ihp-sg13g2/rast_partition/base"
SCOPE = ["rast_top_tb", "dut"]


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Idle to workload standard-cell power ratio of rast_top.")
    parser.add_argument("--top-netlist", default=f"{TOP_FINAL}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_FINAL}/6_final.spef",
                        help="'none' leaves the top's nets without parasitics")
    parser.add_argument("--sdc", default=f"{TOP_FINAL}/6_final.sdc")
    parser.add_argument("--part-netlist", default=f"{PART_FINAL}/6_final.v")
    parser.add_argument("--part-spef", default=f"{PART_FINAL}/6_final.spef")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--work", default="build/power/final")
    parser.add_argument("--idle-window", default="",
                        help="FROM:TO in ns, inside the idle phase that the idle run prints; default: that phase")
    parser.add_argument("--testbench", default="tb/rast_top_tb.sv",
                        help="testbench source, for the metal ECO build the patched copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit-percent", type=float, default=15.0)
    parser.add_argument("--min-annotated-percent", type=float, default=95.0)
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=10800)
    return parser.parse_args()


def path_of(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def require(path, what):
    if not path.is_file():
        raise CheckError(f"{what} missing: {path}")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# PROCESSES
# Every run is a process group of its own, so that a failure in one thread
# can stop the simulations and builds that the other thread still waits for.
children = set()
stopping = threading.Event()
children_lock = threading.Lock()


def stop_children():
    stopping.set()
    with children_lock:
        for process in children:
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def run(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(str(item) for item in command) + "\n")
        stream.flush()
        with children_lock:
            if stopping.is_set():
                raise CheckError(f"not started after another run failed: {log}")
            process = subprocess.Popen([str(item) for item in command], cwd=ROOT, stdout=stream,
                                       stderr=subprocess.STDOUT, env=environment, start_new_session=True)
            children.add(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s: {log}")
        finally:
            with children_lock:
                children.discard(process)
    text = Path(log).read_text(errors="replace")
    if code != 0:
        raise CheckError(f"exit code {code}: {log}")
    return text, time.monotonic() - start


def side_by_side(*jobs):
    pool = concurrent.futures.ThreadPoolExecutor(len(jobs))
    futures = [pool.submit(job) for job in jobs]
    done, _ = concurrent.futures.wait(futures, return_when=concurrent.futures.FIRST_EXCEPTION)
    failed = [future for future in futures if future in done and future.exception()]
    if failed:
        stop_children()
    pool.shutdown(wait=True)
    if failed:
        raise failed[0].exception()
    return [future.result() for future in futures]


# CELL MODELS
def cell_models(work, netlists):
    # Verilator drops specify blocks, so the delayed_* nets that their timing
    # checks would drive stay undriven. The models use the cell inputs instead.
    source = require(STDCELL / "verilog/sg13g2_stdcell.v", "cell models").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if "specify" in text or "delayed_" in text:
        raise CheckError("cell models: specify blocks left after rewriting")

    # The flop primitive is replaced by a nonblocking flop. Verilator updates a
    # primitive's output at once, and the clock tree is zero delay, so a flop
    # clocked a few delta cycles late would take its neighbour's new value.
    text = re.sub(r"ihp_dff_r \((\w+), notifier, (\w+), (\w+), (\w+), xcr_0\);",
                  r"reg \1_state;\n\talways @(posedge \2 or posedge \4) \1_state <= \4 ? 1'b0 : \3;\n"
                  r"\tassign \1 = \1_state;", text)
    racing = {match.group(1) for match in re.finditer(r"^module (\w+).*?^endmodule", text, re.M | re.S)
              if "ihp_dff" in match.group(0)}
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist.read_text(), re.M))
    if used & racing:
        raise CheckError(f"cell models: no nonblocking model for {', '.join(sorted(used & racing))}")
    path = work / "sg13g2_stdcell_nonblocking.v"
    path.write_text(text)
    return path


# SIMULATION BUILD
def build_bench(arguments, work, netlists):
    models = cell_models(work, netlists)
    testbench = require(ROOT / arguments.testbench, "testbench")
    sources = [models, require(STDCELL / "verilog/sg13g2_udp.v", "cell primitives"),
               require(SRAM / f"verilog/{SRAM_NAME}.v", "SRAM model"),
               require(SRAM / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "SRAM core model"),
               *netlists,
               testbench, require(ROOT / "tb/rast_power_dump.sv", "dump module")]

    # A scope is traced only when the line that instantiates it is, so the
    # DUT's instance line is traced and the rest of the testbench is not. The
    # top is kept out of the testbench module, and the testbench's variables
    # are public, because Verilator otherwise stops with an internal error
    # (V3Localize) in the forked tasks that drive the traced DUT ports.
    bench_lines = testbench.read_text().splitlines()
    instance = [number for number, line in enumerate(bench_lines, 1) if re.match(r"\s*rast_top dut \($", line)]
    if len(instance) != 1:
        raise CheckError("testbench: no single 'rast_top dut (' line")
    config = work / "trace.vlt"
    config.write_text('`verilator_config\n'
                      'tracing_off -file "*rast_top_tb.sv"\n'
                      'tracing_off -file "*rast_power_dump.sv"\n'
                      f'tracing_on -file "*rast_top_tb.sv" -lines {instance[0]}\n'
                      'no_inline -module "rast_top"\n'
                      'public_flat_rw -module "rast_top_tb" -var "*"\n')
    sources.insert(0, config)

    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-j", "2",
               "--top-module", "rast_top_tb", "-Mdir", objects, "-o", "bench",
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *sources]

    # reuse on the same sources and command
    hasher = hashlib.sha256(" ".join(str(item) for item in command).encode())
    for source in sources:
        hasher.update(source.read_bytes())
    stamp = work / "bench.sha256"
    binary = objects / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == hasher.hexdigest():
        print(f"bench build         reused {binary}", flush=True)
        return binary
    stamp.unlink(missing_ok=True)
    _, seconds = run(command, work / "build.log", arguments.build_timeout)
    require(binary, "bench binary")
    stamp.write_text(hasher.hexdigest())
    print(f"bench build         {seconds:.0f} s", flush=True)
    return binary


# BENCH RUNS
def bench_run(arguments, binary, work, name, test, dump=None, stop_ns=None):
    command = [binary, f"+verilator+seed+{arguments.seed}", f"+test={test}"]
    if dump:
        Path(dump).unlink(missing_ok=True)
        command.append(f"+power_dump={dump}")
    if stop_ns is not None:
        command.append(f"+power_stop_ns={stop_ns}")
    log = work / f"{name}.log"
    text, seconds = run(command, log, arguments.run_timeout)
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "%Error", "%Fatal"))]
    if errors:
        raise CheckError(f"{name}: {errors[0]}")
    if stop_ns is None:
        if "BENCH PASS" not in text.splitlines():
            raise CheckError(f"{name}: no BENCH PASS line in {log}")
    else:
        match = re.search(r"^POWER stop_ns ([0-9.]+)$", text, re.M)
        if not match or abs(float(match.group(1)) - stop_ns) > 0.001:
            raise CheckError(f"{name}: did not stop at {stop_ns} ns ({log})")
    if dump:
        require(Path(dump), f"{name} activity")
    print(f"bench run           {name}: {seconds:.0f} s", flush=True)
    return text


def figure(text, name, source):
    values = re.findall(rf"^FIGURE {name} (-?\d+)$", text, re.M)
    if len(values) != 1:
        raise CheckError(f"{source}: expected one FIGURE {name} line, found {len(values)}")
    return int(values[0])


# SAIF WINDOW
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
HEADER_LINE = re.compile(r"^(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|\(DIVIDER .*\)|\(TIMESCALE 1ps\))\s*$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)\s*$")


def visible(stack):
    # The cell models' unnamed primitives ($unnamedudp) hold no net of the design, and
    # OpenSTA's SAIF reader stops on their names, so they are left out.
    if any(name.startswith("$") for name in stack):
        return False
    return stack == SCOPE[:len(stack)] or stack[:len(SCOPE)] == SCOPE


def saif_window(later, earlier, output):
    # Writes later minus earlier for the nets below SCOPE under one top
    # instance, because the reader takes a single top instance and Verilator
    # writes one for every package as well. Both files come from the same
    # binary, so their lines pair up one to one.
    nets = 0
    duration = None
    stack = []
    with open(later) as late, open(earlier or os.devnull) as early, open(output, "w") as out:
        for number, line in enumerate(late, 1):
            early_line = early.readline() if earlier else line
            match = NET_LINE.match(line)
            if match:
                if not visible(stack):
                    continue
                values = [int(value) for value in match.groups()[1:]]
                if earlier:
                    early_match = NET_LINE.match(early_line)
                    if not early_match or early_match.group(1) != match.group(1):
                        raise CheckError(f"{later}:{number}: net differs from {earlier}")
                    values = [value - int(old) for value, old in zip(values, early_match.groups()[1:])]
                    if min(values) < 0:
                        raise CheckError(f"{later}:{number}: activity falls against {earlier}")
                t0, t1, tz, tx, tb, tc = values
                out.write(f"{' ' * len(stack)}({match.group(1)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
                nets += 1
                continue
            if DURATION_LINE.match(line):
                early_match = DURATION_LINE.match(early_line)
                if not early_match:
                    raise CheckError(f"{later}:{number}: no duration in {earlier}")
                duration = int(DURATION_LINE.match(line).group(1))
                if earlier:
                    duration -= int(early_match.group(1))
                out.write(f"(DURATION {duration})\n")
                continue
            if early_line != line:
                raise CheckError(f"{later}:{number}: structure differs from {earlier}")
            match = INSTANCE_LINE.match(line)
            if HEADER_LINE.match(line):
                out.write(line)
            elif match:
                stack.append(match.group(1))
                if visible(stack):
                    out.write(line)
            elif re.match(r"^\s*\(NET\s*$", line):
                stack.append("(NET")
                if visible(stack):
                    out.write(line)
            elif re.match(r"^\s*\)\s*$", line):
                if not stack or visible(stack):
                    out.write(line)
                if stack:
                    stack.pop()
            else:
                raise CheckError(f"{later}:{number}: unparsed line: {line.strip()[:80]}")
    if duration is None or duration <= 0 or nets == 0:
        raise CheckError(f"{later}: no duration or no nets below {'/'.join(SCOPE)}")
    return duration, nets


# POWER ANALYSIS
def power_run(arguments, work, name, saif, netlists, parasitics):
    library = require(STDCELL / f"lib/sg13g2_stdcell_{arguments.corner}.lib", "cell Liberty")
    environment = dict(os.environ,
                       POWER_STDCELL_LIB=str(library),
                       POWER_SRAM_LIB=str(require(SRAM / f"lib/{SRAM_NAME}_{arguments.corner}.lib", "SRAM Liberty")),
                       POWER_TOP_NETLIST=str(netlists[1]),
                       POWER_PART_NETLIST=str(netlists[0]),
                       POWER_SDC=str(parasitics["sdc"]),
                       POWER_TOP_SPEF=str(parasitics["top"] or ""),
                       POWER_PART_SPEF=str(parasitics["part"]),
                       POWER_SCOPE="/".join(SCOPE),
                       POWER_SAIF=str(saif))
    command = ["sta", "-no_init", "-no_splash", "-exit", ROOT / "scripts/idle_power.tcl"]
    text, seconds = run(command, work / f"power_{name}.log", arguments.run_timeout, environment)
    lines = text.splitlines()
    if "POWER done" not in lines:
        raise CheckError(f"power {name}: the analysis did not finish")
    errors = [line for line in lines if line.startswith("Error") or line.startswith("POWER unknown_master")]
    if errors:
        raise CheckError(f"power {name}: {errors[0]}")

    # warnings other than antenna diodes (the flow's repair diodes), which the netlist leaves out
    warnings = [line for line in lines if line.startswith("Warning")]
    odd = [line for line in warnings if not re.search(r"(net|instance|pin) (ANTENNA|boundary_diode)_\d+\S* not found", line)]
    if odd:
        raise CheckError(f"power {name}: unexpected warning: {odd[0]}")
    if "POWER partitions 4" not in lines:
        raise CheckError(f"power {name}: the top does not hold four partitions")

    result = {"antenna_warnings": len(warnings), "seconds": seconds,
              "origins": re.findall(r"^POWER stdcell origins (.*)$", text, re.M),
              "drivers": re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)}
    for group in ("stdcell", "sram"):
        match = re.search(rf"^POWER {group} instances (\d+) internal_w (\S+) switching_w (\S+) "
                          rf"leakage_w (\S+) pins (\d+) annotated (\d+)$", text, re.M)
        if not match:
            raise CheckError(f"power {name}: no {group} summary")
        count, internal, switching, leakage, pins, annotated = match.groups()
        result[group] = {"count": int(count), "internal": float(internal) * 1e3,
                         "switching": float(switching) * 1e3, "leakage": float(leakage) * 1e3,
                         "pins": int(pins), "annotated": int(annotated)}
        result[group]["total"] = result[group]["internal"] + result[group]["switching"] + result[group]["leakage"]
    if result["stdcell"]["count"] == 0 or result["stdcell"]["pins"] == 0:
        raise CheckError(f"power {name}: no standard cells found")
    if result["sram"]["count"] != 17:
        raise CheckError(f"power {name}: {result['sram']['count']} SRAM macros, 17 expected")
    print(f"power analysis      {name}: {seconds:.0f} s", flush=True)
    return result


# MAIN
def main():
    arguments = parse_arguments()
    work = path_of(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # INPUTS
    # The flows may rewrite their results while the simulations run, so every
    # input is copied first and only the copies are read.
    for case in ("idle", "workload"):
        if not (ROOT / "tests/cases" / case).is_dir():
            raise CheckError(f"bench data missing: tests/cases/{case}")
    asked = [("partition netlist", arguments.part_netlist, "rast_partition.v"),
             ("partition SPEF", arguments.part_spef, "rast_partition.spef"),
             ("top netlist", arguments.top_netlist, "rast_top.v"),
             ("top SPEF", arguments.top_spef, "rast_top.spef"),
             ("top SDC", arguments.sdc, "rast_top.sdc")]
    copies = {}
    (work / "inputs").mkdir(exist_ok=True)
    for label, name, copy in asked:
        if label == "top SPEF" and name == "none":
            copies[label] = None
            print(f"{label:19s} none, the top's nets carry pin loads only")
            continue
        source = require(path_of(name), label)
        copies[label] = work / "inputs" / copy
        shutil.copyfile(source, copies[label])
        print(f"{label:19s} {source} sha256 {digest(copies[label])[:12]}")
    print(f"corner              {arguments.corner}", flush=True)
    netlists = [copies["partition netlist"], copies["top netlist"]]
    parasitics = {"sdc": copies["top SDC"], "part": copies["partition SPEF"], "top": copies["top SPEF"]}

    binary = build_bench(arguments, work, netlists)

    # ACTIVITY
    # The idle phase is known only once the idle run has printed it, so its
    # edge runs follow that run while the workload runs beside them.
    workload_saif = work / "workload.saif"
    edges = [work / "idle_from.saif", work / "idle_to.saif"]

    def workload_runs():
        bench_run(arguments, binary, work, "workload", "workload", workload_saif)

    def idle_runs():
        text = bench_run(arguments, binary, work, "idle", "idle")
        phase = (figure(text, "idle_from_ns", "idle run"), figure(text, "idle_to_ns", "idle run"))
        print(f"idle phase          {phase[0]} to {phase[1]} ns (bench figures)", flush=True)
        window = phase
        if arguments.idle_window:
            window = tuple(int(value) for value in arguments.idle_window.split(":"))
            print(f"idle window asked   {window[0]} to {window[1]} ns", flush=True)
        if not phase[0] <= window[0] < window[1] <= phase[1]:
            raise CheckError(f"idle window {window[0]} to {window[1]} ns lies outside the idle phase "
                             f"{phase[0]} to {phase[1]} ns")
        later = bench_run(arguments, binary, work, "idle_to", "idle", edges[1], window[1])
        if figure(later, "idle_from_ns", "idle run to the window end") != phase[0]:
            raise CheckError("the idle runs disagree on the idle phase, the simulation is not repeatable")
        bench_run(arguments, binary, work, "idle_from", "idle", edges[0], window[0])
        return window

    _, window = side_by_side(workload_runs, idle_runs)

    # Verilator traces from time zero and ignores $dumpoff, so the idle
    # window is the difference of two runs that stop at its two ends.
    idle_saif = work / "idle_window.saif"
    idle_ps, idle_nets = saif_window(edges[1], edges[0], idle_saif)
    workload_window = work / "workload_window.saif"
    workload_ps, workload_nets = saif_window(workload_saif, None, workload_window)
    if abs(idle_ps - (window[1] - window[0]) * 1000) > 1000:
        raise CheckError(f"idle activity spans {idle_ps} ps, the window {window[1] - window[0]} ns")
    for path in edges + [workload_saif]:
        path.unlink(missing_ok=True)

    # POWER
    idle_power, workload_power = side_by_side(
        lambda: power_run(arguments, work, "idle", idle_saif, netlists, parasitics),
        lambda: power_run(arguments, work, "workload", workload_window, netlists, parasitics))
    power = {"idle": idle_power, "workload": workload_power}

    # REPORT
    print(f"idle window         {window[0]} to {window[1]} ns, {idle_nets} nets")
    print(f"workload window     0 to {workload_ps / 1000:.0f} ns (whole run), {workload_nets} nets")
    print("power in mW                   internal  switching   leakage     total  instances  annotated pins")
    for name in ("idle", "workload"):
        for group, label in (("stdcell", "standard cells"), ("sram", "SRAM macros")):
            item = power[name][group]
            print(f"{name:9s} {label:15s} {item['internal']:9.3f} {item['switching']:10.3f} {item['leakage']:9.4f} "
                  f"{item['total']:9.3f} {item['count']:10d} {item['annotated']:8d} of {item['pins']}")
    print(f"activity origins    {' '.join(power['idle']['origins'])} (idle, standard-cell pins)")
    drivers = ", ".join(f"{count} {kind}" for count, kind in power["idle"]["drivers"]) or "all annotated"
    print(f"parasitics          drivers: {drivers}")
    print(f"antenna diodes      {power['idle']['antenna_warnings']} SPEF references to diodes missing from the netlist")

    ratio = 100.0 * power["idle"]["stdcell"]["total"] / power["workload"]["stdcell"]["total"]
    annotated = min(100.0 * power[name]["stdcell"]["annotated"] / power[name]["stdcell"]["pins"]
                    for name in ("idle", "workload"))
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"annotated pins      {annotated:.2f}% of standard-cell pins at least "
          f"(limit {arguments.min_annotated_percent:g}%)")
    print(f"idle ratio          {ratio:.2f}% of workload standard-cell power, SRAM macros excluded "
          f"(limit {arguments.limit_percent:g}%)")
    print(f"run time            {time.monotonic() - start:.0f} s, largest process {usage.ru_maxrss / 1e6:.1f} GB")
    if annotated < arguments.min_annotated_percent:
        raise CheckError(f"only {annotated:.2f}% of standard-cell pins annotated")
    if ratio > arguments.limit_percent:
        raise CheckError(f"idle ratio {ratio:.2f}% over {arguments.limit_percent:g}%")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop_children()
        detail = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        print(f"error               {detail}")
        print("IDLE POWER FAIL")
        sys.exit(1)
    print("IDLE POWER PASS")
