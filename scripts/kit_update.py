import argparse
import os
import pathlib
import re
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STOCK_PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SIGNOFF_RULES = PDK_ROOT / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"

# The sg13g2 delay cells are dlygate4sd1_1, sd2_1 and sd3_1. At the slow corner, with the least
# input slew and load, their rise delays are 0.180, 0.257 and 0.538 ns, so sd1 and sd2 are the
# two weakest. delay_order() stops the script if the kit's Liberty no longer says so.
WEAK_DELAY_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1"]
BANNED_CELLS = WEAK_DELAY_CELLS + ["sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_sdfbbp_1"]
MIN_BUFFER = "sg13g2_buf_2 A X"

CAPACITANCE_SCALE = 1.1
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

EDITED = {"config.mk", "setRC.tcl", "lef", "IHP_rcx_patterns.rules", "rcx_patterns.rules"}


def stop(message):
    sys.exit(f"kit_update.py: {message}")


def substitute_once(text, pattern, replacement, where):
    found = list(re.finditer(pattern, text, flags=re.M))
    if len(found) != 1:
        stop(f"'{pattern}' matched {len(found)} times in {where}, expected exactly once")
    match = found[0]
    new = replacement if isinstance(replacement, str) else replacement(match)
    print(f"{where}:")
    print(f"  - {match.group(0).strip()}")
    print(f"  + {new.strip()}")
    return text[:match.start()] + new + text[match.end():]


def scaled(value):
    return f"{float(value) * CAPACITANCE_SCALE:.6E}"


def write_if_changed(path, text):
    if path.is_symlink():
        path.unlink()
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def link_entries(source, target, skip):
    # A folder left as a link by an earlier copy would lead the writes below into the kit itself.
    if target.is_symlink():
        target.unlink()
    target.mkdir(parents=True, exist_ok=True)
    for entry in sorted(source.iterdir()):
        if entry.name in skip:
            continue
        link = target / entry.name
        if link.is_symlink() or link.is_file():
            link.unlink()
        link.symlink_to(entry)


# BANNED CELLS
def delay_order(liberty):
    text = liberty.read_text()
    delays = {}
    for match in re.finditer(r"^\s*cell\s*\(\"?(sg13g2_dlygate\w+)\"?\)\s*\{", text, flags=re.M):
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"\s*([0-9.eE+-]+)", text[match.end():], flags=re.S)
        if not table:
            stop(f"no cell_rise table for {match.group(1)} in {liberty}")
        delays[match.group(1)] = float(table.group(1))
    weakest = sorted(delays, key=delays.get)[:len(WEAK_DELAY_CELLS)]
    print(f"{liberty.name}: delay cells by rise delay, " + ", ".join(f"{name} {delays[name]:.3f} ns" for name in sorted(delays, key=delays.get)))
    if sorted(weakest) != sorted(WEAK_DELAY_CELLS):
        stop(f"the two weakest delay cells in {liberty} are {weakest}, not {WEAK_DELAY_CELLS}")


def check_cells_exist(liberty, cell_lef):
    library = liberty.read_text()
    macros = cell_lef.read_text()
    for cell in BANNED_CELLS:
        in_library = len(re.findall(rf"^\s*cell\s*\(\"?{cell}\"?\)", library, flags=re.M))
        in_lef = len(re.findall(rf"^MACRO {cell}\s*$", macros, flags=re.M))
        if in_library != 1 or in_lef != 1:
            stop(f"{cell} is defined {in_library} times in {liberty.name} and {in_lef} times in {cell_lef.name}, expected once each")


def update_config(source):
    text = source.read_text()
    text = substitute_once(text, r"^export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X$",
                           f"export MIN_BUF_CELL_AND_PORTS = {MIN_BUFFER}", source.name)
    text = substitute_once(text, r"^export DONT_USE_CELLS \+= \\$",
                           "export DONT_USE_CELLS += " + " ".join(BANNED_CELLS) + " \\", source.name)
    return text


# LAYER CAPACITANCE
def update_layer_rc(source):
    text = source.read_text()
    for layer in SCALED_LAYERS:
        text = substitute_once(text, rf"^(set_layer_rc -layer {layer} -resistance \S+ -capacitance )(\S+)[ \t]*$",
                               lambda match: match.group(1) + scaled(match.group(2)), source.name)

    # The wire estimates before routing are averages of Metal2 to Metal5, so they rise with them.
    for kind in ("signal", "clock"):
        text = substitute_once(text, rf"^(set_wire_rc -{kind} -resistance \S+ -capacitance )(\S+)[ \t]*$",
                               lambda match: match.group(1) + scaled(match.group(2)), source.name)
    return text


def update_technology_lef(source):
    text = source.read_text()
    for layer in SCALED_LAYERS:
        blocks = list(re.finditer(rf"^LAYER {layer}[ \t]*\n.*?^END {layer}[ \t]*$", text, flags=re.M | re.S))
        if len(blocks) != 1:
            stop(f"LAYER {layer} found {len(blocks)} times in {source}, expected exactly once")
        block = blocks[0].group(0)
        where = f"{source.name} {layer}"
        block = substitute_once(block, r"^([ \t]*CAPACITANCE[ \t]+CPERSQDIST[ \t]+)(\S+)([ \t]*;)",
                                lambda match: match.group(1) + scaled(match.group(2)) + match.group(3), where)
        block = substitute_once(block, r"^([ \t]*EDGECAPACITANCE[ \t]+)(\S+)([ \t]*;)",
                                lambda match: match.group(1) + scaled(match.group(2)) + match.group(3), where)
        text = text[:blocks[0].start()] + block + text[blocks[0].end():]
    return text


def routing_layers(technology_lef):
    text = technology_lef.read_text()
    return [match.group(1) for match in re.finditer(r"^LAYER (\S+)[ \t]*\n(?:(?!^END ).*\n)*?[ \t]*TYPE[ \t]+ROUTING[ \t]*;",
                                                    text, flags=re.M)]


# OpenRCX numbers its metals from 1 in the LEF's routing order. A DIST row holds separation,
# coupling, fringe and resistance per um. Coupling and fringe are scaled on the tables of the
# updated metals; the RESOVER tables hold only resistance and stay as they are.
def update_rules(source, layers):
    indices = {layers.index(layer) + 1 for layer in SCALED_LAYERS}
    lines = source.read_text().split("\n")
    output = []
    seen = set()
    scaled_rows = {index: 0 for index in indices}
    scaled_tables = {index: 0 for index in indices}
    model = None
    models = []
    layer_count = None
    declared = None
    table = None
    rows_expected = 0
    rows_read = 0
    example = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{source}:{number}"
        if table is not None and rows_read < rows_expected:
            if len(words) != 4:
                stop(f"{where}: expected a DIST row of four numbers, found '{line}'")
            metal, kind = table
            if metal in indices and kind != "RESOVER":
                new = f"{words[0]} {float(words[1]) * CAPACITANCE_SCALE:g} {float(words[2]) * CAPACITANCE_SCALE:g} {words[3]}"
                if example is None and float(words[1]) > 0:
                    example = (number, line, new)
                line = new
                scaled_rows[metal] += 1
            rows_read += 1
        elif not words or line in ("Extraction Rules for OpenRCX", "DIAGMODEL ON"):
            pass
        elif words[0] == "LayerCount":
            layer_count = int(words[1])
            if layer_count != len(layers):
                stop(f"{where}: {layer_count} layers in the rules, {len(layers)} routing layers in the LEF")
        elif words[0] == "DensityRate":
            declared = words[2:]
            if len(declared) != int(words[1]):
                stop(f"{where}: DensityRate declares {words[1]} models and lists {declared}")
        elif words[0] == "DensityModel":
            model = words[1]
            models.append(model)
        elif words[:2] == ["END", "DensityModel"]:
            model = None
        elif words[0] == "WIDTH" and words[1] == "Table":
            pass
        elif words[0] == "Metal" and model is not None:
            metal = int(words[1])
            if metal > layer_count:
                stop(f"{where}: metal {metal} beyond LayerCount {layer_count}")
            key = (model, line.strip())
            if key in seen:
                stop(f"{where}: '{line.strip()}' appears twice in model {model}")
            seen.add(key)
            table = (metal, words[2])
        elif words[:2] == ["DIST", "count"] and table is not None:
            rows_expected = int(words[2])
            rows_read = 0
            if table[0] in indices and table[1] != "RESOVER":
                scaled_tables[table[0]] += 1
        elif words == ["END", "DIST"]:
            if rows_read != rows_expected:
                stop(f"{where}: {rows_read} rows read against a count of {rows_expected}")
            rows_expected = rows_read = 0
        else:
            stop(f"{where}: line not understood: '{line}'")
        output.append(line)
    if declared is None or models != declared:
        stop(f"{source}: models {models} found, {declared} declared")
    for index in sorted(indices):
        if scaled_rows[index] == 0:
            stop(f"{source}: no capacitance row of {layers[index - 1]} found")
        print(f"{source.name}: {layers[index - 1]} (metal {index}), {scaled_tables[index]} tables, {scaled_rows[index]} rows scaled")
    if example:
        number, before, after = example
        print(f"  - line {number}: {before}")
        print(f"  + line {number}: {after}")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    platform = args.out / "platform"
    extraction = args.out / "extraction"

    technology_lef = STOCK_PLATFORM / "lef" / "sg13g2_tech.lef"
    slow_liberty = STOCK_PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    delay_order(slow_liberty)
    check_cells_exist(slow_liberty, STOCK_PLATFORM / "lef" / "sg13g2_stdcell.lef")
    layers = routing_layers(technology_lef)

    # Every edit is made in memory first, so that a kit file that no longer matches leaves nothing behind.
    config = update_config(STOCK_PLATFORM / "config.mk")
    layer_rc = update_layer_rc(STOCK_PLATFORM / "setRC.tcl")
    lef = update_technology_lef(technology_lef)
    flow_rules = update_rules(STOCK_PLATFORM / "IHP_rcx_patterns.rules", layers)
    signoff_rules = update_rules(SIGNOFF_RULES, layers)

    # PLATFORM COPY
    link_entries(STOCK_PLATFORM, platform, EDITED)
    link_entries(STOCK_PLATFORM / "lef", platform / "lef", {technology_lef.name})
    write_if_changed(platform / "config.mk", config)
    write_if_changed(platform / "setRC.tcl", layer_rc)
    write_if_changed(platform / "lef" / technology_lef.name, lef)
    write_if_changed(platform / "IHP_rcx_patterns.rules", flow_rules)
    rules_link = platform / "rcx_patterns.rules"
    if rules_link.is_symlink() or rules_link.exists():
        rules_link.unlink()
    rules_link.symlink_to("IHP_rcx_patterns.rules")

    # SIGN-OFF EXTRACTION RULES
    extraction.mkdir(parents=True, exist_ok=True)
    write_if_changed(extraction / SIGNOFF_RULES.name, signoff_rules)
    print(f"platform    {platform}")
    print(f"extraction  {extraction / SIGNOFF_RULES.name}")


if __name__ == "__main__":
    main()
