#!/usr/bin/env python3
"""Decap share and decap in every window of rows"""

import argparse
import re
import sys

from def_reader import CheckError, kit_lefs, read_def, read_lef_sizes, read_settings

DECAP_MASTER = re.compile(r"^sg13g2_decap_\d+$")
FILL_MASTER = re.compile(r"^sg13g2_fill_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the SRAM masters")
    parser.add_argument("--share", type=float, default=5.0, help="least decap share of cell area in percent")
    parser.add_argument("--window", type=float, default=100.0, help="um")
    parser.add_argument("--least-rows", type=float, default=0.05,
                        help="windows with less free row area than this share of a window are left out")
    args = parser.parse_args()
    try:
        print(f"decap_windows: reading {args.def_path}")
        settings = read_settings(args.settings)
        design = read_def(args.def_path)
        sizes = read_lef_sizes(kit_lefs(settings))
        dbu = design["dbu"]
        if not design["rows"]:
            raise CheckError("no rows in the DEF")

        # Sum areas by kind
        cell_area = 0.0
        decap_area = 0.0
        decaps = []
        macros = []
        for name, component in design["components"].items():
            master = component["master"]
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            width, height = sizes[master]
            if component.get("x") is None:
                raise CheckError(f"{name} is not placed")
            x = component["x"] / dbu
            y = component["y"] / dbu
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master in settings["sram_masters"].split():
                macros.append((x, y, x + width, y + height))
            elif DECAP_MASTER.match(master):
                decap_area += width * height
                decaps.append((x + width / 2, y + height / 2))
            elif not FILL_MASTER.match(master):
                cell_area += width * height
        if cell_area <= 0:
            raise CheckError("no standard cells in the DEF")
        share = 100.0 * decap_area / cell_area
        print(f"  {len(decaps)} decap cells, {decap_area:.0f} um2, against {cell_area:.0f} um2 of other cells "
              f"(fill left out)")

        # Lay windows over the rows' extent
        row_height = 3.78
        rows = [(row["x"] / dbu, row["y"] / dbu, (row["x"] + row["count"] * row["step"]) / dbu, row["y"] / dbu + row_height)
                for row in design["rows"]]
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[2] for row in rows)
        y1 = max(row[3] for row in rows)
        columns = int(-(-(x1 - x0) // args.window))
        window_rows = int(-(-(y1 - y0) // args.window))

        # Measure free row area of each window, SRAMs taken out
        def overlap(a, b):
            width = min(a[2], b[2]) - max(a[0], b[0])
            height = min(a[3], b[3]) - max(a[1], b[1])
            return (width, height) if width > 0 and height > 0 else None

        free = {}
        for column in range(columns):
            for row_index in range(window_rows):
                box = (x0 + column * args.window, y0 + row_index * args.window,
                       min(x0 + (column + 1) * args.window, x1), min(y0 + (row_index + 1) * args.window, y1))
                area = 0.0
                for row in rows:
                    part = overlap(row, box)
                    if not part:
                        continue
                    strip = (max(row[0], box[0]), max(row[1], box[1]), min(row[2], box[2]), min(row[3], box[3]))
                    covered = sum(size[0] for size in (overlap(strip, macro) for macro in macros) if size)
                    area += max(0.0, part[0] - covered) * part[1]
                free[(column, row_index)] = (box, area)

        # Count decaps in each window
        counts = {key: 0 for key in free}
        for x, y in decaps:
            key = (min(int((x - x0) // args.window), columns - 1), min(int((y - y0) // args.window), window_rows - 1))
            if key in counts:
                counts[key] += 1
        least = args.least_rows * args.window * args.window
        judged = [key for key, (box, area) in free.items() if area >= least]
        empty = [key for key in judged if counts[key] == 0]
        print(f"  {len(judged)} windows of {args.window:.0f} um with rows judged, "
              f"{len(free) - len(judged)} with under {least:.0f} um2 of free rows left out")
        if not judged:
            raise CheckError("no window with rows")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"decap_windows: FAIL, cannot measure: {type(error).__name__}: {error}")
        return 1

    failed = False
    state = "ok" if share >= args.share else "FAIL"
    failed |= share < args.share
    print(f"  {state:5} decap is {share:.2f}% of standard-cell area, at least {args.share:.0f}%")
    for key in empty[:10]:
        box, area = free[key]
        print(f"  FAIL  no decap in the window at ({box[0]:.0f}, {box[1]:.0f}), {area:.0f} um2 of free rows")
    if len(empty) > 10:
        print(f"  FAIL  {len(empty) - 10} more windows without decap")
    state = "ok" if not empty else "FAIL"
    failed |= bool(empty)
    fewest = min(counts[key] for key in judged)
    print(f"  {state:5} windows without decap: {len(empty)} of {len(judged)}, fewest decaps in a window: {fewest}")
    print("decap_windows: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
