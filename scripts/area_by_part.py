#!/usr/bin/env python3
"""Standard-cell area and density by part of the floorplan"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import CLASSES, ROW_HEIGHT, classify, read_floorplan  # noqa: E402
from def_reader import CheckError, kit_lefs, read_lef_sizes, read_settings  # noqa: E402

# Fill and decap are left out of the logic's area, and counted apart
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--settings", required=True, help="flow settings folders, separated by ':'")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(kit_lefs(settings))
        print(f"area_by_part: reading {args.def_path}")
        design, _, core, macros, field = read_floorplan(args.def_path, settings, sizes)
        dbu = design["dbu"]
        rows = design["rows"]
        masters = settings["sram_masters"].split()

        # Row area by part, one site at a time along each row in steps of 1 um
        row_area = {name: 0.0 for name in CLASSES}
        for row in rows:
            x0, y = row["x"] / dbu, row["y"] / dbu + ROW_HEIGHT / 2
            length = row["count"] * row["step"] / dbu
            steps = max(1, int(round(length)))
            for index in range(steps):
                name = classify(x0 + (index + 0.5) * length / steps, y, macros, field, core)
                row_area[name] += length / steps * ROW_HEIGHT

        # Cell area by part, at each cell's centre
        logic = {name: 0.0 for name in CLASSES}
        filler = {name: 0.0 for name in CLASSES}
        for component in design["components"].values():
            if component["master"] in masters or component.get("x") is None:
                continue
            if component["master"] not in sizes:
                raise CheckError(f"no size for master {component['master']}")
            width, height = sizes[component["master"]]
            name = classify(component["x"] / dbu + width / 2, component["y"] / dbu + height / 2, macros, field, core)
            (filler if FILLER.match(component["master"]) else logic)[name] += width * height
    except CheckError as error:
        print(f"area_by_part: FAIL, {error}")
        return 1

    print(f"  {'part':13} {'rows mm2':>9} {'cells mm2':>10} {'density':>8} {'fill and decap mm2':>19}")
    for name in CLASSES:
        if row_area[name] == 0 and logic[name] == 0:
            continue
        density = logic[name] / row_area[name] if row_area[name] else float("nan")
        print(f"  {name:13} {row_area[name] / 1e6:9.3f} {logic[name] / 1e6:10.3f} {100 * density:7.1f}% "
              f"{filler[name] / 1e6:19.3f}")
    total_rows = sum(row_area.values())
    total_logic = sum(logic.values())
    print(f"  {'all':13} {total_rows / 1e6:9.3f} {total_logic / 1e6:10.3f} {100 * total_logic / total_rows:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
