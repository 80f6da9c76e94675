import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

failed = False
for path in arguments.gds:
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL {path}: not read ({error})")
        failed = True
        continue
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {path}: {len(tops)} top cells")
        failed = True
        continue
    top = tops[0]

    # SHAPES ON TOPMETAL2
    # Every datatype counts (drawing, pin, label, fill), in the top cell and in every cell below it.
    found = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != TOPMETAL2:
            continue
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            if found < 10:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"  {info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} at "
                      f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
            found += 1
            shapes.next()
    cells = layout.cells()
    print(f"{path}: top cell {top.name}, {cells} cells, {found} shapes on TopMetal2")
    if found:
        failed = True

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
