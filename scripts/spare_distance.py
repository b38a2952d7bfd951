#!/usr/bin/env python3
"""Distance from row sites to spare cells"""

import argparse
import sys

import numpy

from def_reader import CheckError, kit_lefs, read_def, read_lef_sizes, read_settings, used_spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance in um")
    parser.add_argument("--share", type=float, default=1.0, help="least share of instances in percent")
    args = parser.parse_args()
    try:
        print(f"spare_distance: reading {args.def_path}")
        settings = read_settings(args.settings)
        design = read_def(args.def_path)
        sizes = read_lef_sizes(kit_lefs(settings))
        dbu = design["dbu"]

        # Collect the centres of free spares by kind
        used = used_spares(design)
        centres = {"flop": [], "gate": []}
        count = 0
        for name, component in design["components"].items():
            if not name.startswith("spare_") or name in used:
                continue
            count += 1
            if component.get("x") is None:
                raise CheckError(f"spare {name} is not placed")
            width, height = sizes[component["master"]]
            centre = (component["x"] / dbu + width / 2, component["y"] / dbu + height / 2)
            if component["master"] == settings["spare_flop"]:
                centres["flop"].append(centre)
            elif component["master"] in settings["spare_gates"].split():
                centres["gate"].append(centre)
        total = len(design["components"])
        share = 100.0 * count / total
        print(f"  free spare cells: {count} of {total} instances ({share:.2f}%), "
              f"{len(centres['flop'])} flops, {len(centres['gate'])} gates, {len(used)} taken by changes")
        for kind in centres:
            if not centres[kind]:
                raise CheckError(f"no spare {kind} in the design")
        if not design["rows"]:
            raise CheckError("no rows in the DEF")

        # Measure every row site against the nearest spare of each kind
        row_height = 3.78
        worst = {}
        sites = 0
        for kind, points in centres.items():
            spares = numpy.array(points)
            worst[kind] = (0.0, None)
            for row in design["rows"]:
                x = (row["x"] + (numpy.arange(row["count"]) + 0.5) * row["step"]) / dbu
                y = row["y"] / dbu + row_height / 2
                near = spares[numpy.abs(spares[:, 1] - y) < 4 * args.limit]
                if len(near) == 0:
                    worst[kind] = max(worst[kind], (float("inf"), (float(x[0]), y)), key=lambda w: w[0])
                    continue
                distance = numpy.sqrt((x[:, None] - near[None, :, 0]) ** 2 + (y - near[None, :, 1]) ** 2).min(axis=1)
                index = int(distance.argmax())
                if distance[index] > worst[kind][0]:
                    worst[kind] = (float(distance[index]), (float(x[index]), y))
                if kind == "flop":
                    sites += row["count"]
        print(f"  row sites measured: {sites}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"spare_distance: FAIL, cannot measure: {type(error).__name__}: {error}")
        return 1

    failed = False
    for kind, (distance, where) in worst.items():
        state = "ok" if distance <= args.limit else "FAIL"
        failed |= distance > args.limit
        print(f"  {state:5} farthest site from a spare {kind}: {distance:.1f} um at ({where[0]:.1f}, {where[1]:.1f}), limit {args.limit:.0f}")
    state = "ok" if share >= args.share else "FAIL"
    failed |= share < args.share
    print(f"  {state:5} spares are {share:.2f}% of instances, at least {args.share:.0f}%")
    print("spare_distance: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
