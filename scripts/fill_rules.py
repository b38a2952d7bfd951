#!/usr/bin/env python3
"""Fill rules of the kit's extra deck"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Layers that the deck's fill rules read: every fill layer, TRANS and PWell:block
FILL_DATATYPE = 22
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}
OTHER_LAYERS = {"TRANS": (26, 0), "PWell:block": (46, 21)}
METAL_FILL = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FILL_RULE = re.compile(r"^(A|G|M\d|TM\d)Fil\.")


def extract(gds, top_name, out):
    """Copy the layers that the fill rules read, flattened, into a layout of their own."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds} has no cell {top_name}")
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    counts = {}
    wanted = [(name, (number, FILL_DATATYPE)) for name, number in FILL_LAYERS.items()] + list(OTHER_LAYERS.items())
    for name, (number, datatype) in wanted:
        index = layout.find_layer(number, datatype)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merged_semantics = False
        result_top.shapes(result.layer(number, datatype)).insert(region)
        counts[name] = region.count()
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(out, options)
    return counts


def read_markers(path):
    """Markers of each rule in a report database."""
    report = rdb.ReportDatabase("")
    report.load(path)
    counts = collections.Counter()
    places = {}
    for item in report.each_item():
        name = report.category_by_id(item.category_id()).name().strip("'")
        counts[name] += 1
        if name not in places:
            for value in item.each_value():
                if value.is_edge_pair():
                    places[name] = value.edge_pair().bbox().center()
                elif value.is_polygon():
                    places[name] = value.polygon().bbox().center()
                elif value.is_box():
                    places[name] = value.box().center()
                elif value.is_edge():
                    places[name] = value.edge().bbox().center()
                if name in places:
                    break
    categories = [category.name().strip("'") for category in report.each_category()]
    return counts, places, categories


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the kit's extra deck")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    label = "fill_rules"
    for path in (args.gds, args.deck):
        if not os.path.exists(path):
            print(f"{label}: FAIL, missing {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)
    layers = os.path.join(args.out, "fill_layers.gds")
    report = os.path.join(args.out, "fill_rules.lyrdb")
    log = os.path.join(args.out, "fill_rules.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)

    # Cut the fill layers, TRANS and PWell:block out of the GDS
    start = time.time()
    try:
        counts = extract(args.gds, args.top, layers)
    except (RuntimeError, ValueError) as error:
        print(f"{label}: FAIL, cannot read {args.gds}: {error}")
        return 1
    print(f"{label}: {args.gds} cut to {layers} in {time.time() - start:.0f} s")
    print(f"{label}: shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    empty = [name for name in METAL_FILL if counts[name] == 0]
    if empty:
        print(f"{label}: FAIL, no fill on {' '.join(empty)}, so the rules would judge nothing there")
        return 1

    # Run the kit's deck on the cut
    command = [args.klayout, "-b", "-r", args.deck, "-rd", f"input={os.path.abspath(layers)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    print(f"{label}: running the deck, log in {log}", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL, the deck passed its time-out of {args.timeout} s")
        return 1
    except OSError as error:
        print(f"{label}: FAIL, the deck did not start: {error}")
        return 1
    output = (result.stdout + result.stderr).splitlines()
    finished = [line for line in output if line.startswith("Number of DRC errors for maximum rule set:")]
    if result.returncode != 0 or not finished or not os.path.exists(report):
        tail = " | ".join(output[-3:])
        print(f"{label}: FAIL, the deck did not finish (exit {result.returncode}): {tail}")
        return 1
    print(f"{label}: deck finished in {time.time() - start:.0f} s, {finished[-1]}")

    # Judge every marker, and see that the fill rules were among the rules run
    try:
        markers, places, categories = read_markers(report)
    except RuntimeError as error:
        print(f"{label}: FAIL, cannot read {report}: {error}")
        return 1
    fill_rules = sorted(name for name in categories if FILL_RULE.match(name))
    for name in METAL_FILL:
        number = name[-1]
        needed = [f"M{number}Fil.a1", f"M{number}Fil.b"]
        if not all(rule in fill_rules for rule in needed):
            print(f"{label}: FAIL, the report has no category {' or '.join(needed)}")
            return 1
    print(f"{label}: {len(fill_rules)} fill rules in the report: {' '.join(fill_rules)}")
    for name, count in sorted(markers.items()):
        place = places.get(name)
        where = f", first at ({place.x:.3f}, {place.y:.3f}) um" if place else ""
        print(f"{label}:   {name}: {count} markers{where}")
    total = sum(markers.values())
    if total:
        print(f"{label}: FAIL, {total} markers under {len(markers)} rules")
        return 1
    print(f"{label}: PASS, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
