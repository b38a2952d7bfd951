#!/usr/bin/env python3
"""Map of global routing overflow over the SRAM field, and its sum by part of the floorplan.

Reads the placed DEF and the router's congestion report of the stitch stage, classifies each gcell edge short
of tracks as lying over an SRAM, in a column gap (beside an SRAM, between the field's columns), in a channel
(between SRAM rows), in the logic area outside the field, or outside the core, and draws a picture: SRAMs in
grey, overflow in red, darker for more tracks short. The picture is written as PPM and turned into PNG by
ImageMagick's convert.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import CheckError, kit_lefs, read_def, read_lef_sizes, read_settings  # noqa: E402

VIOLATION = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)")
CLASSES = ["column gap", "channel", "logic area", "over SRAM", "outside core"]
ROW_HEIGHT = 3.78


def read_overflow(path):
    """List (x0, y0, x1, y1, tracks short, direction) of each gcell edge in the report."""
    if not os.path.exists(path):
        raise CheckError(f"missing congestion report {path}")
    text = open(path).read()
    blocks = [block for block in text.split("violation type:")[1:]]
    edges = []
    for block in blocks:
        match = VIOLATION.search(block)
        if not match:
            raise CheckError(f"unparsed entry in {path}: {block.strip()[:120]}")
        capacity, usage, congestion = (int(value) for value in match.groups()[:3])
        x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
        direction = "H" if block.strip().startswith("Horizontal") else "V"
        edges.append((x0, y0, x1, y1, max(usage - capacity, congestion), direction))
    return edges


def classify(x, y, macros, field, core):
    """Name the part of the floorplan that holds a point."""
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return "outside core"
    for box in macros:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over SRAM"
    if not (field[0] <= x <= field[2] and field[1] <= y <= field[3]):
        return "logic area"
    # Inside the field's box: a channel where an SRAM lies above or below in the same x, else a column gap
    if any(box[0] <= x <= box[2] for box in macros):
        return "channel"
    return "column gap"


def read_floorplan(def_path, settings, sizes):
    """Read a DEF's die, core, SRAM boxes and the SRAM field's box, in um."""
    design = read_def(def_path)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    rows = design["rows"]
    if not rows:
        raise CheckError(f"DEF {def_path} has no rows")
    core = [min(row["x"] for row in rows) / dbu, min(row["y"] for row in rows) / dbu,
            max(row["x"] + row["count"] * row["step"] for row in rows) / dbu,
            max(row["y"] for row in rows) / dbu + ROW_HEIGHT]
    macros = []
    for component in design["components"].values():
        if component["master"] in settings["sram_masters"].split():
            width, height = sizes[component["master"]]
            x, y = component["x"] / dbu, component["y"] / dbu
            macros.append((x, y, x + width, y + height))
    if not macros:
        raise CheckError(f"DEF {def_path} places no SRAM")
    field = (min(box[0] for box in macros), min(box[1] for box in macros),
             max(box[2] for box in macros), max(box[3] for box in macros))
    return design, die, core, macros, field


def write_png(path, die, core, macros, edges, width_px):
    """Draw the die, core, SRAMs and overflow; write PPM, then PNG."""
    scale = width_px / die[2]
    height_px = int(round(die[3] * scale))
    pixels = bytearray([255, 255, 255] * width_px * height_px)

    def fill(box, colour):
        x0 = max(0, int(box[0] * scale))
        x1 = min(width_px, max(x0 + 1, int(round(box[2] * scale))))
        y0 = max(0, int(box[1] * scale))
        y1 = min(height_px, max(y0 + 1, int(round(box[3] * scale))))
        for row in range(y0, y1):
            # Image rows run from the top, layout y from the bottom
            start = ((height_px - 1 - row) * width_px + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(core, (235, 235, 235))
    for box in macros:
        fill(box, (150, 150, 165))
    for x0, y0, x1, y1, short, _ in sorted(edges, key=lambda edge: edge[4]):
        shade = max(0, 200 - 40 * short)
        fill((x0, y0, x1, y1), (255, shade, shade) if short <= 1 else (200, shade // 2, 0))
    ppm = path + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width_px, height_px))
        handle.write(pixels)
    subprocess.run(["convert", ppm, path], check=True)
    os.remove(ppm)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings folders, separated by ':'")
    parser.add_argument("--congestion", required=True, help="congestion report of global routing")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(kit_lefs(settings))
        design, die, core, macros, field = read_floorplan(args.def_path, settings, sizes)
        edges = read_overflow(args.congestion)
    except CheckError as error:
        print(f"congestion_map: FAIL, {error}")
        return 1
    sums = {name: [0, 0] for name in CLASSES}
    for x0, y0, x1, y1, short, _ in edges:
        name = classify((x0 + x1) / 2, (y0 + y1) / 2, macros, field, core)
        sums[name][0] += 1
        sums[name][1] += short
    print(f"congestion_map: {len(edges)} gcell edges short of tracks, {sum(s[1] for s in sums.values())} tracks short")
    for name in CLASSES:
        print(f"  {name:13s} {sums[name][0]:6d} edges {sums[name][1]:6d} tracks")
    if args.png:
        write_png(args.png, die, core, macros, edges, args.width)
        print(f"congestion_map: picture {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
