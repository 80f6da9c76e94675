#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))

from liberty import AND, OR, LibertyError, compile_function, parse_function, pins_of, read_cells  # noqa: E402
from netlist import Flat, NetlistError, read_modules  # noqa: E402

SCAN_DATA_PINS = ("SCD", "SI")
SCAN_ENABLE_PINS = ("SCE", "SE")
SRAM_CORE_MODEL = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"


class ScanFailure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanFailure(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise ScanFailure(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise ScanFailure(f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST FROM DATABASE
def netlist_from_database(database, work, timeout):
    name = os.path.splitext(os.path.basename(database))[0]
    verilog = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"{name}_write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n")
        handle.write(f"write_verilog {{{os.path.abspath(verilog)}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "2", script], os.path.join(work, f"{name}_write_verilog.log"), timeout)
    if not os.path.isfile(verilog):
        raise ScanFailure(f"openroad wrote no netlist from {database}")
    return verilog


# MACRO PORTS
def macro_ports(model):
    ports = {}
    with open(model) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, _, msb, lsb, name = match.groups()
                ports[name] = direction
    if not ports:
        raise ScanFailure(f"no ports found in {model}")
    return ports


class Design:
    def __init__(self, flat, cells, macros):
        self.flat = flat
        self.cells = cells
        self.instances = flat.cells
        self.driver = {}
        self.input_ports = {}
        self.output_ports = {}
        for port, (direction, nets) in flat.ports.items():
            labels = self.labels(port)
            for label, net in zip(labels, nets):
                if direction == "input":
                    self.claim(net, ("port", label))
                    self.input_ports[label] = net
                elif direction == "output":
                    self.output_ports[label] = net
                else:
                    raise ScanFailure(f"port {port} is inout, which the scan check cannot drive")
        for net in ("1'b0", "1'b1"):
            self.driver[net] = ("const", net)
        self.unknown_cells = set()
        for index, (cell, name, pins) in enumerate(self.instances):
            if cell in cells:
                outputs = cells[cell].outputs
            elif cell in macros:
                outputs = {pin: None for pin, direction in macros[cell].items() if direction == "output"}
            else:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        self.claim(net, ("cell", index, pin))
        if self.unknown_cells:
            raise ScanFailure(f"cells without a Liberty or macro model: {', '.join(sorted(self.unknown_cells))}")

    def labels(self, port):
        width = self.flat.top.widths.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def claim(self, net, driver):
        if net in ("1'b0", "1'b1", "1'bx", "1'bz"):
            raise ScanFailure(f"{driver} drives a constant")
        if net in self.driver and self.driver[net] != driver:
            raise ScanFailure(f"net {net} has two drivers: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin(self, index, pin):
        nets = self.instances[index][2].get(pin)
        if not nets:
            return None
        return nets[0]

    def name(self, index):
        return self.instances[index][1]

    def cell(self, index):
        return self.cells.get(self.instances[index][0])


# CELL KINDS
def classify(cells):
    buffers = {}
    for cell in cells.values():
        if cell.flop or cell.latch or cell.clock_gate or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            continue
        (output, function), = cell.outputs.items()
        if function is None:
            continue
        tree = parse_function(function)
        if tree == ("pin", cell.inputs[0]):
            buffers[cell.name] = (cell.inputs[0], output, 0)
        elif tree == ("not", ("pin", cell.inputs[0])):
            buffers[cell.name] = (cell.inputs[0], output, 1)
    return buffers


def scan_pin(cell, candidates):
    for pin in candidates:
        if pin in cell.inputs:
            return pin
    return None


def walk_back(design, buffers, net):
    """Follow a net back through buffers and inverters, returning the source and the inversion."""
    inversion = 0
    seen = set()
    while True:
        if net in seen:
            return ("loop", net), inversion
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", net), inversion
        if driver[0] != "cell":
            return driver, inversion
        _, index, pin = driver
        cell_name = design.instances[index][0]
        if cell_name in buffers:
            input_pin, _, inverts = buffers[cell_name]
            inversion ^= inverts
            net = design.pin(index, input_pin)
            continue
        return driver, inversion


def clock_root(design, buffers, net):
    """Trace a clock pin to its port through buffers, inverters and clock gates."""
    inversion = 0
    gates = []
    for _ in range(64):
        source, flipped = walk_back(design, buffers, net)
        inversion ^= flipped
        if source[0] == "port":
            return source[1], inversion, gates
        if source[0] != "cell":
            return f"<{source[0]} {source[1]}>", inversion, gates
        _, index, _ = source
        cell = design.cell(index)
        if cell is None or cell.clock_gate is None:
            return f"<{design.instances[index][0]} {design.name(index)}>", inversion, gates
        gates.append(index)
        net = design.pin(index, cell.clock_gate[0])
    return "<clock path too deep>", inversion, gates


# CHAIN TRACE
def is_state_output(design, index, pin):
    cell = design.cell(index)
    return cell.outputs.get(pin) == cell.flop["states"][0]


def trace_chains(design, buffers):
    flops = {}
    off_chain = {}
    for index, (cell_name, name, pins) in enumerate(design.instances):
        cell = design.cell(index)
        if cell is None:
            continue
        if cell.flop:
            data = scan_pin(cell, SCAN_DATA_PINS)
            enable = scan_pin(cell, SCAN_ENABLE_PINS)
            if data is None or enable is None:
                off_chain[index] = f"{cell_name} has no scan data or scan enable pin"
                continue
            flops[index] = (data, enable)
        elif cell.latch and cell.clock_gate is None:
            off_chain[index] = f"{cell_name} is a latch"

    successors = {}
    for index, (data, _) in flops.items():
        net = design.pin(index, data)
        source, inversion = walk_back(design, buffers, net) if net else (("unconnected", design.name(index)), 0)
        if source[0] == "cell" and source[1] in flops and is_state_output(design, source[1], source[2]):
            key = ("flop", source[1])
        elif source[0] == "port" and source[1].startswith("scan_in["):
            key = ("in", source[1])
        else:
            describe = design.name(source[1]) + "/" + source[2] if source[0] == "cell" else f"{source[0]} {source[1]}"
            off_chain[index] = f"{data} driven from {describe}, which is not a scan flop output or scan_in"
            continue
        successors.setdefault(key, []).append((("flop", index), inversion))
    for label, net in design.output_ports.items():
        if not label.startswith("scan_out["):
            continue
        source, inversion = walk_back(design, buffers, net)
        if source[0] == "cell" and source[1] in flops and is_state_output(design, source[1], source[2]):
            key = ("flop", source[1])
        elif source[0] == "port":
            key = ("in", source[1])
        else:
            continue
        successors.setdefault(key, []).append((("out", label), inversion))

    chains = {}
    errors = []
    scan_in = sorted((label for label in design.input_ports if label.startswith("scan_in[")),
                     key=lambda label: int(label[8:-1]))
    if not scan_in:
        raise ScanFailure("the netlist has no scan_in port")
    for label in scan_in:
        number = int(label[8:-1])
        members = []
        inversions = []
        current = ("in", label)
        visited = set()
        while True:
            following = successors.get(current, [])
            where = label if current[0] == "in" else design.name(current[1])
            if not following:
                errors.append(f"chain {number} is broken after {where}: no scan data pin or scan_out follows")
                break
            if len(following) > 1:
                names = [design.name(item[1]) if item[0] == "flop" else item[1] for item, _ in following]
                errors.append(f"chain {number} forks after {where} into {', '.join(names[:4])}")
                break
            (kind, item), inversion = following[0]
            inversions.append(inversion)
            if kind == "out":
                if item != f"scan_out[{number}]":
                    errors.append(f"chain {number} ends at {item}")
                break
            if item in visited:
                errors.append(f"chain {number} loops at {design.name(item)}")
                break
            visited.add(item)
            members.append(item)
            current = ("flop", item)
        if not members and not errors:
            errors.append(f"chain {number} holds no flop")
        chains[number] = (members, inversions)

    on_chain = {index for members, _ in chains.values() for index in members}
    for index in flops:
        if index not in on_chain and index not in off_chain:
            off_chain[index] = "its scan data pin is fed from a flop or port that no chain reaches"
    return flops, chains, off_chain, errors


# EVALUATOR
class Evaluator:
    def __init__(self, design, flops):
        self.design = design
        compiled = {}
        comb = {}
        for index, (cell_name, name, pins) in enumerate(design.instances):
            cell = design.cell(index)
            if cell is None or cell.flop or cell.latch or cell.clock_gate:
                continue
            for output, function in cell.outputs.items():
                if function is None:
                    raise ScanFailure(f"{cell_name} pin {output} has no function")
                key = (cell_name, output)
                if key not in compiled:
                    tree = parse_function(function)
                    compiled[key] = (compile_function(tree), sorted(pins_of(tree)))
                function_code, inputs = compiled[key]
                out = design.pin(index, output)
                if out is None:
                    continue
                comb[out] = (function_code, [(pin, design.pin(index, pin)) for pin in inputs], index)
        self.order = self.levelize(comb)

        self.next_state = {}
        for index in flops:
            cell = design.cell(index)
            key = cell.name
            if key not in compiled:
                functions = {}
                for attribute in ("next_state", "clear", "preset"):
                    if attribute in cell.flop:
                        tree = parse_function(cell.flop[attribute])
                        functions[attribute] = (compile_function(tree), sorted(pins_of(tree)))
                outputs = {pin: function for pin, function in cell.outputs.items()}
                compiled[key] = (functions, outputs)
            functions, outputs = compiled[key]
            q_pins = [pin for pin, function in outputs.items() if function == cell.flop["states"][0]]
            inverted = [pin for pin, function in outputs.items() if function == cell.flop["states"][1]]
            self.next_state[index] = {
                "functions": {attribute: (code, [(pin, design.pin(index, pin)) for pin in inputs])
                              for attribute, (code, inputs) in functions.items()},
                "q": [design.pin(index, pin) for pin in q_pins if design.pin(index, pin)],
                "qn": [design.pin(index, pin) for pin in inverted if design.pin(index, pin)],
            }
            unsupported = [pin for pin, function in outputs.items()
                           if function not in cell.flop["states"]]
            if unsupported:
                raise ScanFailure(f"{cell.name} output {unsupported[0]} is not a plain state output")

    def levelize(self, comb):
        pending = {}
        users = {}
        for out, (_, inputs, _) in comb.items():
            count = 0
            for _, net in inputs:
                if net in comb:
                    count += 1
                    users.setdefault(net, []).append(out)
            pending[out] = count
        ready = [out for out, count in pending.items() if count == 0]
        order = []
        while ready:
            out = ready.pop()
            order.append(comb[out] + (out,))
            for user in users.get(out, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            stuck = [self.design.name(comb[out][2]) for out, count in pending.items() if count > 0][:5]
            raise ScanFailure(f"combinational loop through {', '.join(stuck)}")
        return order

    def evaluate(self, state, inputs, width):
        """Net values as (ones, zeros) masks over patterns; anything unset is unknown."""
        full = (1 << width) - 1
        unknown = (0, 0)
        values = {"1'b0": (0, full), "1'b1": (full, 0)}
        for label, value in inputs.items():
            values[self.design.input_ports[label]] = value
        for index, value in state.items():
            for net in self.next_state[index]["q"]:
                values[net] = value
            for net in self.next_state[index]["qn"]:
                values[net] = (value[1], value[0])
        one = (full, 0)
        zero = (0, full)
        for function_code, inputs_of, _, out in self.order:
            arguments = {pin: values.get(net, unknown) if net else unknown for pin, net in inputs_of}
            values[out] = function_code(arguments, one, zero)
        return values

    def capture(self, index, values, width):
        full = (1 << width) - 1
        unknown = (0, 0)
        functions = self.next_state[index]["functions"]

        def apply(attribute):
            code, inputs = functions[attribute]
            arguments = {pin: values.get(net, unknown) if net else unknown for pin, net in inputs}
            return code(arguments, (full, 0), (0, full))

        result = apply("next_state")
        if "clear" in functions:
            clear = apply("clear")
            result = (result[0] & clear[1], result[1] | clear[0])
        if "preset" in functions:
            preset = apply("preset")
            result = (result[0] | preset[0], result[1] & preset[1])
        return result

    def pin_value(self, index, pin, values):
        net = self.design.pin(index, pin)
        return values.get(net, (0, 0)) if net else (0, 0)


def gate_enable(design, evaluator, gates, values, width):
    full = (1 << width) - 1
    enable = (full, 0)
    for gate in gates:
        _, enables, _ = design.cell(gate).clock_gate
        open_gate = (0, full)
        for pin in enables:
            open_gate = OR(open_gate, evaluator.pin_value(gate, pin, values))
        enable = AND(enable, open_gate)
    return enable


def cone_sources(design, net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            found.add("undriven net")
            continue
        if driver[0] != "cell":
            continue
        _, index, pin = driver
        cell = design.cell(index)
        if cell is None:
            found.add(f"{design.instances[index][0]} output")
            continue
        if cell.flop:
            continue
        if cell.clock_gate or cell.latch:
            found.add("clock gate or latch output")
            continue
        stack.extend(nets[0] for input_pin, nets in design.instances[index][2].items()
                     if input_pin in cell.inputs and nets)
    return found


# TESTBENCH
def write_testbench(path, design, clocks, functional, held, stimulus, response):
    top = design.flat.top
    lines = ["`timescale 1ns/10ps", "module scan_bench;"]
    width = len(clocks) + 1 + len(design.flat.ports["scan_in"][1]) + sum(len(design.flat.ports[port][1]) for port in functional)
    lines.append(f"  reg [{width - 1}:0] vector;")
    for port in top.ports:
        direction, nets = design.flat.ports[port]
        size = f"[{len(nets) - 1}:0] " if top.widths.get(port) else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in top.ports)
    lines.append(f"  {top.name} dut (\n    {connections}\n  );")
    lines += [
        "  integer stimulus, response, status;",
        "  initial begin",
    ]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    for port, value in held.items():
        lines.append(f"    {port} = 1'b{value};")
    lines += [
        f'    stimulus = $fopen("{stimulus}", "r");',
        f'    response = $fopen("{response}", "w");',
        "    if (stimulus == 0 || response == 0) begin",
        '      $display("FAIL cannot open the stimulus or response file");',
        "      $finish;",
        "    end",
        "    while (!$feof(stimulus)) begin",
        '      status = $fscanf(stimulus, "%b\\n", vector);',
        "      if (status == 1) begin",
        '        $fwrite(response, "%b\\n", scan_out);',
    ]
    position = width - 1
    clock_bits = []
    for clock in clocks:
        clock_bits.append((clock, position))
        position -= 1
    lines.append(f"        scan_en = vector[{position}];")
    position -= 1
    scan_width = len(design.flat.ports["scan_in"][1])
    lines.append(f"        scan_in = vector[{position}:{position - scan_width + 1}];")
    position -= scan_width
    for port in functional:
        size = len(design.flat.ports[port][1])
        lines.append(f"        {port} = vector[{position}:{position - size + 1}];")
        position -= size
    lines.append("        #10;")
    for clock, bit in clock_bits:
        lines.append(f"        {clock} = vector[{bit}];")
    lines.append("        #20;")
    for clock in clocks:
        lines.append(f"        {clock} = 1'b0;")
    lines += [
        "        #10;",
        "      end",
        "    end",
        "    $fclose(response);",
        '    $display("DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return width


def cell_models(work, pdk):
    source = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    with open(source) as handle:
        text = handle.read()
    # Flop outputs get 10 ps here because the clock tree is zero delay in simulation, and a flop
    # clocked a few delta cycles late would otherwise take its neighbour's new value during shift.
    patched, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if count == 0:
        raise ScanFailure(f"no flop outputs found to delay in {source}")
    target = os.path.join(work, "sg13g2_stdcell_delayed_q.v")
    with open(target, "w") as handle:
        handle.write(patched)
    return [target, os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--capture-order", default="clk_core,clk_vid,clk_fab")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--require", help="file of flop instance names that must each be on a chain "
                        "(first word of each line; # starts a comment), such as the spare flops that a metal ECO used")
    arguments = parser.parse_args()
    started = time.time()

    try:
        result = check(arguments, started)
    except (ScanFailure, NetlistError, LibertyError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        raise
    return result


def check(arguments, started):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not 1 <= arguments.patterns <= 64:
        raise ScanFailure("between 1 and 64 patterns")

    # NETLISTS
    netlists = []
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise ScanFailure(f"missing netlist {path}")
        print(f"netlist {path} sha256 {digest(path)}")
        netlists.append(netlist_from_database(path, work, arguments.timeout) if path.endswith(".odb") else path)
    modules = read_modules(netlists)
    flat = Flat(modules, arguments.top)

    liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    cells = read_cells(liberty)
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    macros = {}
    for cell_name, _, _ in flat.cells:
        if cell_name not in cells and cell_name not in macros:
            model = os.path.join(sram_dir, f"{cell_name}.v")
            if not os.path.isfile(model):
                raise ScanFailure(f"no Liberty cell or macro model for {cell_name}")
            macros[cell_name] = macro_ports(model)
    design = Design(flat, cells, macros)
    buffers = classify(cells)
    print(f"design {arguments.top}: {len(flat.cells)} leaf instances, {sum(1 for c in flat.cells if c[0] in macros)} macros")

    # CHAINS
    flops, chains, off_chain, errors = trace_chains(design, buffers)
    domains = {}
    for index in flops:
        root, inversion, gates = clock_root(design, buffers, design.pin(index, "CLK"))
        domains[index] = (root, inversion, gates)
    # A broken chain stops the check here. Other faults are listed and fail the check at the end,
    # after the simulation has shown what they do.
    faults = []
    for number, (members, _) in sorted(chains.items()):
        roots = sorted({domains[index][0] for index in members})
        if len(roots) > 1:
            faults.append(f"chain {number} crosses clock domains: {', '.join(roots)}")
        for index in members:
            root, inversion, _ = domains[index]
            if root.startswith("<"):
                errors.append(f"{design.name(index)} on chain {number} has no clock port: {root}")
            elif inversion:
                faults.append(f"{design.name(index)} on chain {number} is clocked on the falling edge")
    for index, reason in sorted(off_chain.items()):
        faults.append(f"flop {design.name(index)} is on no chain: {reason}")
    lengths = {number: len(members) for number, (members, _) in chains.items()}

    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for number, (members, inversions) in sorted(chains.items()):
            for position, index in enumerate(members):
                handle.write(f"{number} {position} {domains[index][0]} {inversions[position]} {design.name(index)}\n")
    # REQUIRED FLOPS
    # Each named flop must be on a chain, so that shift and capture pass through it. A name that the
    # netlist lacks fails too.
    if arguments.require:
        if not os.path.isfile(arguments.require):
            raise ScanFailure(f"missing list of required flops {arguments.require}")
        place = {}
        for number, (members, _) in chains.items():
            for position, index in enumerate(members):
                place[design.name(index).lstrip("\\")] = (number, position)
        required = []
        with open(arguments.require) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    required.append(words[0])
        if not required:
            raise ScanFailure(f"{arguments.require} names no flop")
        for name in required:
            found = place.get(name.lstrip("\\"))
            if found is None:
                faults.append(f"required flop {name} is on no chain")
            else:
                print(f"required flop {name}: chain {found[0]} position {found[1]}")
    print(f"scan flops {len(flops)}, on chains {sum(lengths.values())}, off chains {len(off_chain)}")
    for number in sorted(chains):
        members = chains[number][0]
        root = domains[members[0]][0] if members else "-"
        print(f"chain {number:2d} {root:9s} {lengths[number]:5d} flops")
    with open(os.path.join(work, "trace_faults.txt"), "w") as handle:
        for line in errors + faults:
            handle.write(line + "\n")
    for line in (errors + faults)[:12]:
        print(f"trace: {line}")
    if len(errors) + len(faults) > 12:
        print(f"trace: {len(errors) + len(faults) - 12} more in trace_faults.txt")
    if errors:
        raise ScanFailure(f"chain trace found {len(errors)} broken chains or unclocked flops")

    # TEST CONDITIONS
    clocks = sorted({domains[index][0] for index in flops})
    order = [clock for clock in arguments.capture_order.split(",") if clock in clocks]
    if sorted(order) != clocks:
        raise ScanFailure(f"capture order {arguments.capture_order} does not cover the clocks {', '.join(clocks)}")
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in flat.ports:
            raise ScanFailure(f"port {port} missing")
    held = {"test_mode": 1}
    held.update({port: 1 for port in flat.ports if re.fullmatch(r"rst_\w*_n", port)})
    functional = [port for port, (direction, _) in flat.ports.items()
                  if direction == "input" and port not in held and port not in clocks
                  and port not in ("scan_en", "scan_in")]

    evaluator = Evaluator(design, flops)
    patterns = arguments.patterns
    full = (1 << patterns) - 1

    def port_inputs(scan_enable, values):
        inputs = {}
        for port, value in held.items():
            for label in design.labels(port):
                inputs[label] = (full, 0) if value else (0, full)
        inputs.update({label: (0, full) if not scan_enable else (full, 0) for label in design.labels("scan_en")})
        inputs.update(values)
        return inputs

    # Shift and capture must hold whatever the state and the functional inputs are.
    unknown_state = {index: (0, 0) for index in flops}
    for scan_enable in (1, 0):
        values = evaluator.evaluate(unknown_state, port_inputs(scan_enable, {}), patterns)
        condition_faults = []
        for index in flops:
            enable_pin = flops[index][1]
            enable = evaluator.pin_value(index, enable_pin, values)
            if enable != ((full, 0) if scan_enable else (0, full)):
                condition_faults.append(f"{design.name(index)} {enable_pin} does not follow scan_en")
            for attribute in ("clear", "preset"):
                if attribute in evaluator.next_state[index]["functions"]:
                    code, inputs = evaluator.next_state[index]["functions"][attribute]
                    level = code({pin: values.get(net, (0, 0)) for pin, net in inputs}, (full, 0), (0, full))
                    if level != (0, full):
                        condition_faults.append(f"{design.name(index)} {attribute} is not held off in test mode")
            # Clock gates open on scan_en, so they must be open in shift and follow their enables in capture.
            if scan_enable and gate_enable(design, evaluator, domains[index][2], values, patterns) != (full, 0):
                condition_faults.append(f"{design.name(index)} clock gate is not held open in shift")
        mode = "shift" if scan_enable else "capture"
        for fault in condition_faults[:8]:
            print(f"{mode}: {fault}")
        if len(condition_faults) > 8:
            print(f"{mode}: {len(condition_faults) - 8} more in summary.txt")
        if condition_faults:
            faults.append(f"{len(condition_faults)} flops are not controlled in {mode}")
            faults += [f"{mode}: {fault}" for fault in condition_faults]

    # PATTERNS
    generator = random.Random(arguments.seed)
    longest = max(lengths.values())
    loaded = []
    functional_values = []
    for _ in range(patterns):
        pattern_state = {}
        for number, (members, _) in chains.items():
            for index in members:
                pattern_state[index] = generator.getrandbits(1)
        loaded.append(pattern_state)
        functional_values.append({port: [generator.getrandbits(1) for _ in flat.ports[port][1]] for port in functional})

    def load_bits(pattern, shift):
        bits = {}
        for number, (members, inversions) in chains.items():
            length = len(members)
            offset = shift - (longest - length)
            if pattern is None or offset < 0:
                bits[number] = generator.getrandbits(1)
                continue
            position = length - 1 - offset
            parity = 0
            for link in inversions[:position + 1]:
                parity ^= link
            bits[number] = loaded[pattern][members[position]] ^ parity
        return bits

    # EXPECTED NEXT STATE
    # One capture edge per clock, in turn, so a path between domains sees the earlier domain's new value.
    start = {index: (0, 0) for index in flops}
    for pattern in range(patterns):
        bit = 1 << pattern
        for index, value in loaded[pattern].items():
            ones, zeros = start[index]
            start[index] = (ones | bit, zeros) if value else (ones, zeros | bit)
    captured = dict(start)
    inputs = {}
    for port in functional:
        for position, label in enumerate(design.labels(port)):
            ones = sum(1 << pattern for pattern in range(patterns) if functional_values[pattern][port][position])
            inputs[label] = (ones, full ^ ones)
    for label in design.labels("scan_in"):
        inputs[label] = (0, full)
    for clock in clocks:
        inputs[clock] = (0, 0)
    capture_inputs = port_inputs(0, inputs)
    for clock in order:
        values = evaluator.evaluate(captured, capture_inputs, patterns)
        updated = dict(captured)
        for index in flops:
            if domains[index][0] != clock:
                continue
            next_value = evaluator.capture(index, values, patterns)
            enable = gate_enable(design, evaluator, domains[index][2], values, patterns)
            old = captured[index]
            updated[index] = ((next_value[0] & enable[0]) | (old[0] & enable[1]) | (next_value[0] & old[0]),
                              (next_value[1] & enable[0]) | (old[1] & enable[1]) | (next_value[1] & old[1]))
        captured = updated

    masked = {index for index in flops if (captured[index][0] | captured[index][1]) != full}
    changed = sum(bin((captured[index][0] & start[index][1]) | (captured[index][1] & start[index][0])).count("1")
                  for index in flops)
    reasons = {}
    for index in masked:
        cell = design.cell(index)
        data_pin = [pin for pin in cell.inputs if pin not in SCAN_DATA_PINS + SCAN_ENABLE_PINS + ("CLK", "RESET_B", "SET_B")]
        sources = set()
        for pin in data_pin:
            net = design.pin(index, pin)
            sources |= cone_sources(design, net) if net else {"unconnected pin"}
        key = ", ".join(sorted(sources)) or "unknown"
        reasons.setdefault(key, []).append(design.name(index))
    with open(os.path.join(work, "masked.txt"), "w") as handle:
        for key, names in sorted(reasons.items()):
            for name in sorted(names):
                handle.write(f"{name} : {key}\n")

    # STIMULUS
    scan_labels = design.labels("scan_in")
    observe = []                  # line, pattern and shift of each unload sample
    lines = []

    def vector(mask, scan_enable, scan_bits, pattern):
        text = "".join("1" if clock in mask else "0" for clock in clocks)
        text += str(scan_enable)
        text += "".join(str(scan_bits.get(int(label[8:-1]), 0)) for label in scan_labels)
        for port in functional:
            text += "".join(str(bit) for bit in functional_values[pattern][port])
        return text

    for pattern in range(patterns + 1):
        for shift in range(longest):
            current = pattern if pattern < patterns else None
            if pattern > 0:
                observe.append((len(lines), pattern - 1, shift))
            lines.append(vector(clocks, 1, load_bits(current, shift), current if current is not None else patterns - 1))
        if pattern < patterns:
            for clock in order:
                lines.append(vector([clock], 0, {}, pattern))
    stimulus_path = os.path.join(work, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SIMULATION
    bench = os.path.join(work, "scan_bench.v")
    response_path = os.path.join(work, "response.txt")
    write_testbench(bench, design, clocks, functional, held, stimulus_path, response_path)
    sources = [bench] + netlists + cell_models(work, pdk)
    for macro in sorted(macros):
        sources.append(os.path.join(sram_dir, f"{macro}.v"))
    if macros:
        sources.append(os.path.join(sram_dir, SRAM_CORE_MODEL))
    for source in sources:
        if not os.path.isfile(source):
            raise ScanFailure(f"missing simulation source {source}")
    compiled = os.path.join(work, "scan_bench.vvp")
    if os.path.exists(response_path):
        os.remove(response_path)
    remaining = max(60, arguments.timeout - int(time.time() - started))
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_bench", "-o", compiled] + sources,
        os.path.join(work, "iverilog.log"), remaining)
    remaining = max(60, arguments.timeout - int(time.time() - started))
    simulation_started = time.time()
    run(["vvp", "-n", compiled], os.path.join(work, "vvp.log"), remaining)
    simulation_time = time.time() - simulation_started
    with open(os.path.join(work, "vvp.log")) as handle:
        if "DONE" not in handle.read():
            raise ScanFailure("simulation did not finish, see vvp.log")
    with open(response_path) as handle:
        responses = handle.read().split()
    if len(responses) != len(lines):
        raise ScanFailure(f"simulation gave {len(responses)} samples for {len(lines)} cycles")

    # COMPARE
    out_labels = design.labels("scan_out")
    column = {int(label[9:-1]): position for position, label in enumerate(out_labels)}
    compared = 0
    skipped = 0
    mismatches = []
    for line, pattern, shift in observe:
        sample = responses[line]
        bit = 1 << pattern
        for number, (members, inversions) in chains.items():
            length = len(members)
            if shift >= length:
                continue
            position = length - 1 - shift
            index = members[position]
            ones, zeros = captured[index]
            if not (ones | zeros) & bit:
                skipped += 1
                continue
            parity = 0
            for link in inversions[position + 1:]:
                parity ^= link
            expected = (1 if ones & bit else 0) ^ parity
            got = sample[column[number]]
            compared += 1
            if got != str(expected):
                mismatches.append((pattern, number, position, design.name(index), expected, got))

    # SUMMARY
    summary = [
        f"top {arguments.top}",
        f"chains {len(chains)}: " + ", ".join(f"{number}={lengths[number]} ({domains[chains[number][0][0]][0]})"
                                             for number in sorted(chains)),
        f"scan flops {len(flops)}, off every chain {len(off_chain)}",
        f"capture one edge per clock in the order {' '.join(order)}",
        f"patterns {patterns}, seed {arguments.seed}, shift cycles per load {longest}, simulated cycles {len(lines)}",
        f"bits compared {compared}, bits masked {skipped}, mismatches {len(mismatches)}",
        f"bits that the capture changed from the loaded value {changed}",
        f"trace and test-mode faults {len(faults)}",
        f"masked flops {len(masked)} of {len(flops)}",
    ]
    summary += [f"  masked {len(names)}: {key}" for key, names in sorted(reasons.items())]
    summary.append(f"simulation {simulation_time:.0f} s, total {time.time() - started:.0f} s")
    for line in summary:
        print(line)
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
        for fault in faults:
            handle.write(f"fault {fault}\n")
        for mismatch in mismatches:
            handle.write("mismatch pattern %d chain %d position %d %s expected %d got %s\n" % mismatch)
    for mismatch in mismatches[:20]:
        print("mismatch pattern %d chain %d position %d %s expected %d got %s" % mismatch)
    expected_count = patterns * sum(lengths.values())
    if compared + skipped != expected_count:
        raise ScanFailure(f"compared {compared + skipped} bits where {expected_count} were due")
    if mismatches:
        raise ScanFailure(f"{len(mismatches)} unloaded bits differ from the netlist's next state")
    if faults:
        raise ScanFailure(f"{len(faults)} trace or test-mode faults: {faults[0]}")
    if compared == 0:
        raise ScanFailure("no bit was compared")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
