import re
import sys

import klayout.db as db


def routing_layers(map_file):
    layers = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def abstract_extents(lef):
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_gds.py: no SIZE in {lef}")
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    extents = {}
    layer = None
    for line in text.splitlines():
        named = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        elif rect:
            if layer is None:
                sys.exit(f"check_gds.py: RECT before any LAYER in {lef}: {line.strip()}")
            box = db.DBox(*(float(value) for value in rect.groups()))
            extents[layer] = extents.get(layer, outline) + box
    return outline, extents


def main():
    gds, lef, design, map_file = sys.argv[1:5]
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        sys.exit(f"check_gds.py: {gds} has top cells {tops}, expected {design}")
    top = layout.top_cell()

    # Every master placed in the block must carry layout, or its GDS was not merged. Deeper cells are
    # left alone, because the SRAM's own GDS holds empty placeholder cells.
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"check_gds.py: {gds} places {len(empty)} masters without layout: {', '.join(empty[:10])}")

    # ROUTING LAYERS AGAINST THE ABSTRACT
    outline, extents = abstract_extents(lef)
    layers = routing_layers(map_file)
    if not layers:
        sys.exit(f"check_gds.py: no routing layer in {map_file}")
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        drawn = top.dbbox_per_layer(index)
        if drawn.empty():
            continue
        allowed = extents.get(name, outline).enlarged(db.DVector(0.001, 0.001))
        if not (allowed.contains(drawn.p1) and allowed.contains(drawn.p2)):
            sys.exit(f"check_gds.py: {name} is drawn over {drawn} um, outside the abstract's {allowed} um")

    # OVERHANG
    sides = {"west": 0.0, "south": 0.0, "east": 0.0, "north": 0.0}
    widest = {}
    for index in layout.layer_indexes():
        drawn = top.dbbox_per_layer(index)
        if drawn.empty():
            continue
        reach = {"west": outline.left - drawn.left, "south": outline.bottom - drawn.bottom,
                 "east": drawn.right - outline.right, "north": drawn.top - outline.top}
        for side, value in reach.items():
            if value > sides[side] + 1e-6:
                sides[side] = value
                widest[side] = layout.get_info(index).to_s()
    beyond = ", ".join(f"{side} {value:.3f} um ({widest[side]})" for side, value in sides.items() if value > 1e-6)
    print(f"gds: {design}, {len(placed)} masters placed, all with layout, routing layers within the abstract")
    print(f"gds: drawn beyond the outline: {beyond or 'nothing'}")


if __name__ == "__main__":
    main()
