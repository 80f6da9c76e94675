import argparse
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser(
    description="Nets whose wires differ between two databases, and changes to cells, fill and special nets.")
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--touched", help="list of the nets that the patch touched; any other net that differs fails")
parser.add_argument("--report", help="file for the full lists")
arguments = parser.parse_args()

RECT = 14
OPCODE_MASK = 0x1F


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = read(arguments.start)
final = read(arguments.final)
failures = []
lines = []


def say(text):
    print(text)
    lines.append(text)


# CELLS AND FILL
def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


start_cells = cells(start)
final_cells = cells(final)
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
say(f"cells       {len(start_cells)} in the start, {len(added)} added, {len(removed)} removed, "
    f"{len(changed)} with another master, place or orientation")
for name in added[:20] + removed[:20] + changed[:20]:
    say(f"  cell {name}: {start_cells.get(name)} -> {final_cells.get(name)}")
if added or removed or changed:
    failures.append("cells")


def fills(block):
    return Counter((fill.getTechLayer().getName(), fill.maskNumber(), fill.xMin(), fill.yMin(), fill.xMax(), fill.yMax())
                   for fill in block.getFills())


if fills(start) != fills(final):
    say("fill        metal fill differs")
    failures.append("fill")
else:
    say(f"fill        {len(start.getFills())} fill shapes, unchanged")


# SPECIAL NETS
def special_shapes(net):
    shapes = Counter()
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
            else:
                name = box.getTechLayer().getName()
            shapes[(special.getWireType(), name, box.getWireShapeType(),
                    box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


start_special = {net.getName(): net for net in start.getNets() if net.isSpecial()}
final_special = {net.getName(): net for net in final.getNets() if net.isSpecial()}
special_changed = sorted(name for name in set(start_special) | set(final_special)
                         if name not in start_special or name not in final_special
                         or special_shapes(start_special[name]) != special_shapes(final_special[name]))
say(f"special     {len(start_special)} special nets, {len(special_changed)} changed {' '.join(special_changed)}")
if special_changed:
    failures.append("special nets")


# SIGNAL NETS
# A wire is compared as its raw opcodes and data, so any change to a point, a via or a patch counts.
def raw(wire):
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def pins(net):
    return sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                  + [bterm.getName() for bterm in net.getBTerms()])


start_nets = {net.getName(): net for net in start.getNets() if not net.isSpecial()}
final_nets = {net.getName(): net for net in final.getNets() if not net.isSpecial()}
rerouted = []
rewired = []
for name in sorted(set(start_nets) | set(final_nets)):
    before = start_nets.get(name)
    after = final_nets.get(name)
    if (raw(before.getWire()) if before else None) != (raw(after.getWire()) if after else None):
        rerouted.append(name)
    if before is None or after is None or pins(before) != pins(after):
        rewired.append(name)
say(f"nets        {len(start_nets)} signal nets in the start, {len(rerouted)} with other wires, "
    f"{len(rewired)} with other pins")


# CHANGED LAYERS
# Shapes of the changed wires by layer: segments and patches on their metal, and each via on its
# cut and both metals.
def wire_shapes(block, net):
    shapes = Counter()
    wire = net.getWire() if net else None
    if wire is None:
        return shapes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.x(), path_shape.point.y()
                for box in via.getBoxes():
                    shapes[(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                            x + box.xMax(), y + box.yMax())] += 1
            else:
                shapes[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                        shape.xMax(), shape.yMax())] += 1
    patches = [[wire.getData(index + offset) for offset in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = (0, 0)
    patch = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = patches[patch]
            patch += 1
            shapes[(layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)] += 1
    if patch != len(patches):
        raise SystemExit(f"compare_routing.py: {net.getName()}: {len(patches)} patches, {patch} decoded")
    return shapes


removed_shapes = Counter()
added_shapes = Counter()
for name in rerouted:
    before = wire_shapes(start, start_nets.get(name))
    after = wire_shapes(final, final_nets.get(name))
    for shape, count in (before - after).items():
        removed_shapes[shape[0]] += count
    for shape, count in (after - before).items():
        added_shapes[shape[0]] += count
layer_order = [layer.getName() for layer in final.getTech().getLayers()]
say("layer       shapes removed   shapes added")
for layer in layer_order:
    if removed_shapes[layer] or added_shapes[layer]:
        say(f"{layer:<12}{removed_shapes[layer]:>15}{added_shapes[layer]:>15}")
say("changed layers: " + " ".join(layer for layer in layer_order if removed_shapes[layer] or added_shapes[layer]))

# AGAINST THE TOUCHED LIST
if arguments.touched:
    with open(arguments.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    outside = sorted((set(rerouted) | set(rewired)) - touched)
    unchanged = sorted(touched - set(rerouted))
    say(f"touched     {len(touched)} listed, {len(outside)} other nets changed, "
        f"{len(unchanged)} listed nets with their old wires")
    for name in outside:
        say(f"  changed, not touched: {name}")
    for name in unchanged:
        say(f"  touched, wires unchanged: {name}")
    if outside:
        failures.append("nets outside the touched list")

if arguments.report:
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        stream.write("# rerouted\n" + "".join(name + "\n" for name in rerouted))
        stream.write("# other pins\n" + "".join(name + "\n" for name in rewired))
if failures:
    print("compare_routing.py: changed " + ", ".join(failures))
    sys.exit(1)
print("compare_routing.py: cells, fill and special nets unchanged")
