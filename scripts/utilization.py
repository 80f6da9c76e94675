import argparse
import os
import sys

import odb

FILL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlap_area(box, left, bottom, right, top):
    width = min(box.xMax(), right) - max(box.xMin(), left)
    height = min(box.yMax(), top) - max(box.yMin(), bottom)
    return max(width, 0) * max(height, 0)


def measure(block, hardened=()):
    """Own cells and macros over own placeable area, in um2; hardened masters are not own.

    Spare cells (named spare_*) are counted apart from the logic."""
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    cells = 0
    spares = 0
    spare_count = 0
    macros = 0
    taken = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES or master.getName().startswith("sg13g2_fill"):
            continue
        area = master.getWidth() * master.getHeight()
        if inst.getName().startswith("spare_"):
            spares += area
            spare_count += 1
        elif master.getName() in hardened:
            taken += overlap_area(inst.getBBox(), *core_box)
        elif master.isBlock():
            macros += area
        else:
            cells += area
    scale = float(units) ** 2
    placeable = (box_area(core) - taken) / scale
    return {
        "cell_area_um2": cells / scale,
        "spare_area_um2": spares / scale,
        "spare_cells": spare_count,
        "macro_area_um2": macros / scale,
        "placeable_area_um2": placeable,
        "utilization_pct": 100.0 * (cells + macros) / scale / placeable,
        "utilization_with_spares_pct": 100.0 * (cells + spares + macros) / scale / placeable,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--hardened", nargs="*", default=[], help="masters of hardened partitions")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"utilization.py: no database {args.odb}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None or database.getChip() is None:
        sys.exit(f"utilization.py: cannot read {args.odb}")
    block = database.getChip().getBlock()
    missing = [name for name in args.hardened if database.findMaster(name) is None]
    if missing:
        sys.exit(f"utilization.py: no master {' '.join(missing)} in {args.odb}")

    for key, value in measure(block, set(args.hardened)).items():
        print(f"{key} {value}" if isinstance(value, int) else f"{key} {value:.2f}")


if __name__ == "__main__":
    main()
