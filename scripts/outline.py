import argparse
import os
import re
import sys

# PLACEMENT GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# PARTITION CONTENT
MACRO_WIDTH = 685.49
MACRO_HEIGHT = 385.37
MACRO_COUNT = 4
UTILIZATION = 0.52
CORE_MARGIN_X = 10 * SITE_WIDTH
CORE_MARGIN_Y = ROW_HEIGHT
MACRO_GAP = 4.8  # between the two macros of a row

# TOP ARRANGEMENT
ASPECT = 1.6
CHANNEL_X = 52 * SITE_WIDTH  # vertical channel, at most 25 um
CHANNEL_Y = 59 * TRACK_Y  # horizontal channel, at most 25 um
FIFO_WIDTH_R90 = 385.37
FIFO_PIN_BAND = 60.0  # read registers and routing at the FIFO pins
STRIP_WEST_MARGIN = 15.0  # west pins and the FIFO's far halo

# SUPPLY STRAPS
STRAP_PITCH_RANGE = (70.0, 80.0)


def liberty_areas(path):
    areas = {}
    name = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name:
            areas[name] = float(match.group(1))
            name = None
    return areas


def cell_area_from_report(path, liberty):
    """Standard-cell area of a Yosys stat report as the floorplan holds it.

    Buffers, ties and macros are left out, and each flop counts at the area of its scan
    twin, which replaces it at the floorplan.
    """
    areas = liberty_areas(liberty)
    area = 0.0
    counted = 0
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$", line)
        if not match:
            continue
        count, name = int(match.group(1)), match.group(2)
        counted += 1
        if re.match(r"sg13g2_(buf|tiehi|tielo)_?", name):
            continue
        name = re.sub(r"^sg13g2_df", "sg13g2_sdf", name) if name.replace("_df", "_sdf", 1) in areas else name
        if name not in areas:
            sys.exit(f"outline.py: {name} is not in {liberty}")
        area += count * areas[name]
    if counted == 0:
        sys.exit(f"outline.py: no cell lines read from {path}")
    return area


def snap(value, step):
    return round(value / step) * step


def derive(cell_area):
    macro_area = MACRO_COUNT * MACRO_WIDTH * MACRO_HEIGHT
    core_area = (macro_area + cell_area) / UTILIZATION
    strip = FIFO_WIDTH_R90 + FIFO_PIN_BAND + STRIP_WEST_MARGIN
    strip = snap(strip, SITE_WIDTH)

    # Die width is strip + 2 W + channel and die height 2 H + channel, at the aspect ratio.
    # With the core margins, solve (W - 2 mx) (H - 2 my) = core area for H.
    def core_of(height):
        width = (ASPECT * (2 * height + CHANNEL_Y) - strip - CHANNEL_X) / 2
        return width, (width - 2 * CORE_MARGIN_X) * (height - 2 * CORE_MARGIN_Y)

    low, high = 500.0, 3000.0
    for _ in range(100):
        middle = (low + high) / 2
        if core_of(middle)[1] < core_area:
            low = middle
        else:
            high = middle
    width_exact, _ = core_of(low)

    # The TopMetal1 straps repeat at one pitch across the vertical channel, so W plus the
    # channel is a whole number of pitches, each a whole number of sites.
    best = None
    centre = round(width_exact / SITE_WIDTH)
    for sites in range(centre - 40, centre + 41):
        span_sites = sites + round(CHANNEL_X / SITE_WIDTH)
        for pitch_sites in range(1, span_sites + 1):
            pitch = pitch_sites * SITE_WIDTH
            if span_sites % pitch_sites or not STRAP_PITCH_RANGE[0] <= pitch <= STRAP_PITCH_RANGE[1]:
                continue
            cost = abs(sites * SITE_WIDTH - width_exact)
            if best is None or cost < best[0]:
                best = (cost, sites * SITE_WIDTH, pitch, span_sites // pitch_sites)
    if best is None:
        sys.exit("outline.py: no strap pitch fits the partition width")
    _, width, pitch, pitches = best

    die_width = strip + 2 * width + CHANNEL_X
    height = snap((die_width / ASPECT - CHANNEL_Y) / 2, ROW_HEIGHT)
    die_height = 2 * height + CHANNEL_Y
    core_width = width - 2 * CORE_MARGIN_X
    core_height = height - 2 * CORE_MARGIN_Y
    strap_offset = (pitch - CHANNEL_X) / 2

    return {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "width": width,
        "height": height,
        "core": (CORE_MARGIN_X, CORE_MARGIN_Y, width - CORE_MARGIN_X, height - CORE_MARGIN_Y),
        "utilization": (macro_area + cell_area) / (core_width * core_height),
        "band": core_height - 2 * MACRO_HEIGHT,
        "column": core_width - 2 * MACRO_WIDTH - MACRO_GAP,
        "strip": strip,
        "die_width": die_width,
        "die_height": die_height,
        "aspect": die_width / die_height,
        "pitch": pitch,
        "pitches": pitches,
        "strap_offset": strap_offset,
        "placements": [
            ("u_partition_0", strip, 0.0, "R0"),
            ("u_partition_1", strip + width + CHANNEL_X, 0.0, "MY"),
            ("u_partition_2", strip, height + CHANNEL_Y, "MX"),
            ("u_partition_3", strip + width + CHANNEL_X, height + CHANNEL_Y, "R180"),
        ],
    }


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--stat", help="Yosys stat report of the partition's synthesis")
    source.add_argument("--cell-area", type=float, help="standard-cell area in um2")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"),
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--make", action="store_true", help="print the flow's DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    cell_area = args.cell_area if args.cell_area is not None else cell_area_from_report(args.stat, args.liberty)
    outline = derive(cell_area)

    if args.make:
        print(f"DIE_AREA = 0 0 {outline['width']:.2f} {outline['height']:.2f}")
        print("CORE_AREA = " + " ".join(f"{value:.2f}" for value in outline["core"]))
        return

    print(f"standard cells      {outline['cell_area']:.0f} um2 (scan flops, no buffers or ties)")
    print(f"macros              {outline['macro_area'] / 1e6:.3f} mm2")
    print(f"partition           {outline['width']:.2f} x {outline['height']:.2f} um")
    print("partition core      " + " ".join(f"{value:.2f}" for value in outline["core"]))
    print(f"utilization         {100 * outline['utilization']:.1f} %")
    print(f"band between macros {outline['band']:.2f} um")
    print(f"column east         {outline['column']:.2f} um")
    print(f"west strip          {outline['strip']:.2f} um")
    print(f"top die             {outline['die_width']:.2f} x {outline['die_height']:.2f} um, {outline['aspect']:.3f}:1")
    print(f"channels            {CHANNEL_X:.2f} um vertical, {CHANNEL_Y:.2f} um horizontal")
    print(f"TopMetal1 pitch     {outline['pitch']:.2f} um, {outline['pitches']} pitches over W + channel")
    print(f"TopMetal1 VDD       x = {outline['strap_offset']:.2f} + k * {outline['pitch']:.2f} in the partition")
    print(f"TopMetal1 VSS       x = {outline['strap_offset'] + outline['pitch'] / 2:.2f} + k * {outline['pitch']:.2f} in the partition")
    for name, x, y, orientation in outline["placements"]:
        print(f"{name:19} {x:.2f} {y:.2f} {orientation}")


if __name__ == "__main__":
    main()
