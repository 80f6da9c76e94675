import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS SHOWN
# Name, fill, frame and dither pattern (0 solid, 1 hollow). CELLS and MACROS are the
# instance outlines, drawn into the top cell in place of the instances, whose frames and
# names would cover the picture.
SHOWN = [
    ("Metal4.PIN", 0xffffff, 0xffffff, 0),
    ("TopMetal1", 0xa02020, 0xe04040, 0),
    ("Metal5", 0x6b5a1e, 0xb89a33, 0),
    ("CELLS", 0x3f7f5f, 0x5fbf8f, 0),
    ("MACROS", 0x202840, 0x8fb3d9, 1),
]
MACRO_SIDE = 50.0  # um; an instance with a side over this is drawn as a macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            sys.exit(f"picture.py: no file {path}")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, False)
    layout = view.active_cellview().layout()
    top = layout.top_cell()

    # INSTANCE OUTLINES
    # Sizes come from the LEF macros and places from the DEF components.
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    cells = layout.layer(db.LayerInfo(1000, 0, "CELLS"))
    macros = layout.layer(db.LayerInfo(1001, 0, "MACROS"))
    component = re.compile(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = None
    for line in open(args.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            scale = int(match.group(1))
        match = component.match(line)
        if not match or scale is None:
            continue
        master, x, y, orientation = match.groups()
        if master not in sizes:
            sys.exit(f"picture.py: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        target = macros if max(width, height) > MACRO_SIDE else cells
        top.shapes(target).insert(db.DBox(left, bottom, left + width, bottom + height))
    top.clear_insts()

    # VIEW
    view.clear_layers()
    names = {info.name: info for info in layout.layer_infos()}
    for name, fill, frame, pattern in SHOWN:
        if name not in names:
            sys.exit(f"picture.py: no layer {name} in {args.def_file}")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names[name].layer}/{names[name].datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()

    # The image keeps the die's aspect ratio.
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
