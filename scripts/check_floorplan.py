import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

TOLERANCE = 0.01
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan.py: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"check_floorplan.py: {path} holds no design")
    return database, database.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in utilization.FILL_TYPES


def layer_number(database, name):
    layer = database.getTech().findLayer(name)
    if layer is None:
        sys.exit(f"check_floorplan.py: no layer {name}")
    return layer.getRoutingLevel()


# DIE AND CHANNELS
# The aspect ratio is the die's width over its height. A channel is the gap between two
# hardened blocks that face each other, side by side or one above the other.
def check_die(checker, targets, block):
    expected = targets.get("die")
    if expected is None:
        return
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    low, high = expected["aspect"]
    checker.result("die/aspect", low <= ratio <= high, f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, "
                   f"{ratio:.3f}:1 against {low} to {high}")

    hardened = set(targets.get("hardened", []))
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() in hardened]
    gaps = []
    for first in boxes:
        for second in boxes:
            facing_x = first.yMin() < second.yMax() and second.yMin() < first.yMax()
            facing_y = first.xMin() < second.xMax() and second.xMin() < first.xMax()
            if facing_x and second.xMin() >= first.xMax():
                gaps.append(second.xMin() - first.xMax())
            if facing_y and second.yMin() >= first.yMax():
                gaps.append(second.yMin() - first.yMax())
    channels = sorted(set(gaps))
    checker.result("die/channels", bool(channels) and max(channels) <= microns_to_dbu(block, expected["channel_max"]),
                   f"{' and '.join(f'{microns(block, gap):.2f}' for gap in channels) or 'none'} um, "
                   f"at most {expected['channel_max']} um")


def microns_to_dbu(block, value):
    return round(value * block.getDbUnitsPerMicron())


# UTILIZATION
def check_utilization(checker, targets, block, stage):
    bounds = targets["utilization"].get(stage)
    if bounds is None:
        return
    figure = utilization.measure(block, set(targets.get("hardened", [])))["utilization_pct"]
    low, high = bounds
    checker.result(f"utilization/{stage}", low <= figure <= high, f"{figure:.1f}% against {low} to {high}%")


# MACROS
def pin_side(block, inst):
    """The edge of the placed macro that holds most of its signal pins."""
    box = inst.getBBox()
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    reach = 2 * block.getDbUnitsPerMicron()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
        }
        side = min(distances, key=distances.get)
        if distances[side] <= reach:
            counts[side] += 1
    return max(counts, key=counts.get)


def touches(block, box, edge, reference="core"):
    core = block.getDieArea() if reference == "die" else block.getCoreArea()
    gap = {
        "north": core.yMax() - box.yMax(),
        "south": box.yMin() - core.yMin(),
        "east": core.xMax() - box.xMax(),
        "west": box.xMin() - core.xMin(),
    }[edge]
    return abs(microns(block, gap)) <= TOLERANCE


def check_macros(checker, targets, block):
    cells = [inst for inst in block.getInsts() if is_cell(inst)]
    for expected in targets.get("macro", []):
        master = expected["master"]
        macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
        checker.result(f"macros/{master}/count", len(macros) == expected["count"],
                       f"{len(macros)} placed, {expected['count']} expected")

        found = {}
        for inst in macros:
            found[inst.getOrient()] = found.get(inst.getOrient(), 0) + 1
        checker.result(f"macros/{master}/orientation", found == expected["orientations"],
                       f"{found} against {expected['orientations']}")

        for rule in expected.get("edges", []):
            count = sum(1 for inst in macros
                        if inst.getOrient() == rule["orientation"]
                        and touches(block, inst.getBBox(), rule["edge"], expected.get("reference", "core")))
            checker.result(f"macros/{master}/{rule['orientation']}/{rule['edge']}", count == rule["count"],
                           f"{count} of the {rule['orientation']} macros on the {expected.get('reference', 'core')}'s "
                           f"{rule['edge']} edge, "
                           f"{rule['count']} expected")

        for inst in macros:
            fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
            checker.result(f"macros/{inst.getName()}/fixed", fixed, inst.getPlacementStatus())

            # Keep-out: the halo, wider on the pin side, holds no standard cell.
            box = inst.getBBox()
            side = pin_side(block, inst)
            units = block.getDbUnitsPerMicron()
            grow = {edge: round(expected["halo"] * units) for edge in ("north", "south", "east", "west")}
            grow[side] = round(expected["pin_halo"] * units)
            left, right = box.xMin() - grow["west"], box.xMax() + grow["east"]
            bottom, top = box.yMin() - grow["south"], box.yMax() + grow["north"]
            intruders = [cell.getName() for cell in cells
                         if utilization.overlap_area(cell.getBBox(), left, bottom, right, top) > 0]
            checker.result(f"keepout/{inst.getName()}", not intruders,
                           f"pins {side}, {len(intruders)} cells in the halo {' '.join(intruders[:5])}")


# PINS
def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_pins(checker, targets, block):
    die = block.getDieArea()
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    unplaced = [bterm.getName() for bterm in signals if not pin_boxes(bterm)]
    checker.result("pins/placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced[:5])}")
    if unplaced:
        return

    # A level with pins on several edges lists one group an edge, each with its port patterns.
    groups = targets["pins"] if isinstance(targets["pins"], list) else [targets["pins"]]
    for expected in groups:
        patterns = expected.get("ports", ["*"])
        members = [bterm for bterm in signals if any(fnmatch.fnmatchcase(bterm.getName(), pattern)
                                                     for pattern in patterns)]
        label = "pins" if len(groups) == 1 else f"pins/{expected['name']}"
        if len(groups) > 1:
            checker.result(f"{label}/count", len(members) > 0, f"{len(members)} pins match {' '.join(patterns)}")
        if members:
            check_pin_group(checker, expected, block, die, members, label)


def check_pin_group(checker, expected, block, die, signals, label):
    edge = expected["edge"]
    wrong = []
    places = {}
    for bterm in signals:
        box = pin_boxes(bterm)[0]
        on_edge = {
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
            "east": box.xMax() == die.xMax(),
            "west": box.xMin() == die.xMin(),
        }[edge]
        if not on_edge:
            wrong.append(bterm.getName())
        along = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
        places[bterm.getName()] = microns(block, along)
    checker.result(f"{label}/edge", not wrong, f"{len(signals) - len(wrong)} of {len(signals)} on the {edge} edge "
                   f"{' '.join(wrong[:5])}")

    first, last = min(places.values()), max(places.values())
    span = last - first
    if "span" in expected:
        checker.result(f"{label}/span", expected["span"][0] <= span <= expected["span"][1],
                       f"{span:.1f} um against {expected['span'][0]} to {expected['span'][1]} um")

    if "within" in expected:
        low, high = expected["within"]
        checker.result(f"{label}/within", low <= first and last <= high,
                       f"from {first:.1f} to {last:.1f} um, inside {low} to {high} um")

    if "end" in expected:
        end = expected["end"]
        die_end = microns(block, die.xMax() if end == "east" else die.xMin()) if edge in ("north", "south") \
            else microns(block, die.yMax() if end == "north" else die.yMin())
        distance = abs(die_end - (last if end in ("east", "north") else first))
        checker.result(f"{label}/end", distance <= expected["end_distance"],
                       f"group ends {distance:.1f} um from the {end} corner, at most {expected['end_distance']} um")

    centre = (first + last) / 2
    for name in expected.get("central", []):
        offset = abs(places[name] - centre)
        checker.result(f"{label}/central/{name}", offset <= expected["central_band"] * span,
                       f"{offset:.1f} um from the group's centre, at most {expected['central_band'] * span:.1f} um")


# SUPPLY PINS
def check_supply(checker, targets, database, block):
    expected = targets["supply"]
    die = block.getDieArea()
    for name in expected["nets"]:
        bterm = block.findBTerm(name)
        if bterm is None:
            checker.result(f"supply/{name}", False, "no supply pin")
            continue
        boxes = pin_boxes(bterm)
        layers = {box.getTechLayer().getName() for box in boxes}
        checker.result(f"supply/{name}/layer", layers == {expected["layer"]}, f"pins on {sorted(layers)}")

        # A level whose rows stop short of the die edge has straps that span the core.
        span = block.getCoreArea() if expected.get("span") == "core" else die
        full = sorted({(box.xMin() + box.xMax()) / 2 for box in boxes
                       if box.yMin() <= span.yMin() and box.yMax() >= span.yMax()})
        straps = [microns(block, value) for value in full]
        width = microns(block, die.xMax() - die.xMin())
        if expected.get("symmetric", True):
            mirrored = sorted(width - value for value in straps)
            symmetric = len(straps) > 0 and all(abs(a - b) <= TOLERANCE for a, b in zip(straps, mirrored))
            checker.result(f"supply/{name}/symmetric", symmetric,
                           f"{len(straps)} full-height straps, first {straps[0] if straps else '-'} um")
        steps = {round(b - a, 2) for a, b in zip(straps, straps[1:])}
        if expected.get("pitch_multiples", False):
            # Straps interrupted by hardened blocks leave gaps of whole pitches.
            off_grid = sorted(step for step in steps
                              if abs(step / expected["pitch"] - round(step / expected["pitch"])) > 0.001)
            checker.result(f"supply/{name}/pitch", len(straps) > 1 and not off_grid,
                           f"{len(straps)} full-height straps, steps off the {expected['pitch']} um pitch {off_grid}")
        else:
            checker.result(f"supply/{name}/pitch", steps == {expected["pitch"]}, f"steps {sorted(steps)} um")

        for layer_name in expected.get("strap_layers", []):
            net = block.findNet(name)
            shapes = 0 if net is None else sum(
                1 for swire in net.getSWires() for box in swire.getWires()
                if not box.isVia() and box.getTechLayer().getName() == layer_name)
            checker.result(f"supply/{name}/{layer_name}", shapes > 0, f"{shapes} strap shapes")


# ROUTING LAYERS
def check_layers(checker, targets, database, block, settings):
    expected = targets["routing"]
    for key, value in (("MIN_ROUTING_LAYER", expected["min_layer"]), ("MAX_ROUTING_LAYER", expected["max_layer"])):
        checker.result(f"routing/{key}", settings.get(key) == value, f"{settings.get(key)} in the flow, {value} expected")

    low = layer_number(database, expected["min_layer"])
    high = layer_number(database, expected["max_layer"])
    outside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if not low <= box.getTechLayer().getRoutingLevel() <= high:
                outside.append(f"{bterm.getName()}@{box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and not low <= layer.getRoutingLevel() <= high:
                outside.append(f"{net.getName()}@{layer.getName()}")
    checker.result("routing/signal_layers", not outside,
                   f"{len(outside)} signal shapes outside {expected['min_layer']} to {expected['max_layer']} "
                   f"{' '.join(outside[:5])}")

    for name in expected["forbidden_layers"]:
        layer = database.getTech().findLayer(name)
        shapes = 0
        for net in block.getNets():
            for swire in net.getSWires():
                shapes += sum(1 for box in swire.getWires() if box.getTechLayer() == layer
                              or (box.isVia() and layer.getName() in box.getBlockVia().getName() if box.getBlockVia() else False))
        for bterm in block.getBTerms():
            shapes += sum(1 for box in pin_boxes(bterm) if box.getTechLayer() == layer)
        for obstruction in block.getObstructions():
            shapes += obstruction.getBBox().getTechLayer() == layer
        checker.result(f"routing/empty/{name}", shapes == 0, f"{shapes} shapes")


# SCAN CHAINS
def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net, seen):
    """Scan inputs and ports reached from a net through buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm)
    for iterm in sinks(net):
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SCD":
            found.append(iterm)
        elif PASS_THROUGH.fullmatch(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(follow(output.getNet(), seen))
    return found


def check_scan(checker, targets, block):
    expected = targets["scan"]
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and inst.getMaster().findMTerm("GCLK") is None]
    scan = {inst.getName() for inst in flops if inst.getMaster().findMTerm("SCD") is not None}
    plain = [inst.getName() for inst in flops if inst.getName() not in scan]
    checker.result("scan/flops", not plain, f"{len(scan)} scan flops, {len(plain)} others {' '.join(plain[:5])}")

    stitched = block.findBTerm("scan_out[0]").getNet() is not None and any(
        iterm.getMTerm().getName() == "SCD" for iterm in block.getITerms() if iterm.getNet() is not None)
    if not expected["stitched"]:
        checker.result("scan/stitched", not stitched, "chains not stitched yet, as expected" if not stitched
                       else "chains found where none are expected")
        return

    chained = {}
    for chain in expected.get("chain_numbers", range(expected["chains"])):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        net = start.getNet()
        members = []
        problem = ""
        while True:
            reached = follow(net, set())
            if len(reached) != 1:
                problem = f"{len(reached)} scan inputs after {members[-1] if members else start.getName()}"
                break
            target = reached[0]
            if isinstance(target, odb.dbBTerm):
                if target.getName() != end:
                    problem = f"ends on {target.getName()}"
                break
            inst = target.getInst()
            if inst.getName() in chained or inst.getName() in members:
                problem = f"{inst.getName()} reached twice"
                break
            members.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        for name in members:
            chained[name] = chain
        checker.result(f"scan/chain{chain}", not problem, f"{len(members)} flops {problem}")
        if members:
            checker.result(f"scan/chain{chain}/end", not fnmatch.fnmatch(members[-1], expected["no_end"]),
                           f"last flop {members[-1]}")
    missing = sorted(scan - set(chained))
    checker.result("scan/coverage", not missing, f"{len(chained)} of {len(scan)} scan flops on a chain "
                   f"{' '.join(missing[:5])}")

    enabled = sum(1 for iterm in follow_enable(block.findBTerm("scan_en").getNet(), set())
                  if iterm.getInst().getName() in scan)
    checker.result("scan/enable", enabled == len(scan), f"scan_en reaches {enabled} of {len(scan)} scan flops")


def follow_enable(net, seen):
    found = []
    for iterm in sinks(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCE":
            found.append(iterm)
        elif PASS_THROUGH.fullmatch(inst.getMaster().getName()) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(follow_enable(output.getNet(), seen))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", help="TOML file of the level's floorplan and scan targets")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--floorplan", help="database of the first floorplan")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    args = parser.parse_args()

    with open(args.targets, "rb") as file:
        targets = tomllib.load(file)
    settings = read_settings(args.config)
    checker = Checker()

    if args.floorplan:
        _, floorplan = read_block(args.floorplan)
        check_utilization(checker, targets, floorplan, "floorplan")
    database, block = read_block(args.placed)
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    checker.result("placement/placed", not unplaced, f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")
    check_utilization(checker, targets, block, "placed")
    check_die(checker, targets, block)
    check_macros(checker, targets, block)
    check_pins(checker, targets, block)
    check_supply(checker, targets, database, block)
    check_layers(checker, targets, database, block, settings)
    check_scan(checker, targets, block)

    print(f"FLOORPLAN {'FAIL' if checker.failures else 'PASS'}: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
