#!/usr/bin/env python3
# Supply taps against a layout abstract

import argparse
import os
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)")
PIN_NET = re.compile(r"\+\s+NET\s+(\S+)")
PIN_USE = re.compile(r"\+\s+USE\s+(\S+)")
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def fail(message):
    sys.exit(f"taps: FAIL, {message}")


def read_pins_section(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and not inside:
                units = int(words[3])
            elif words[0] == "PINS" and not inside:
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside:
                lines.append(line)
        else:
            fail(f"{path} has no complete PINS section")
    if units is None:
        fail(f"{path} has no UNITS")
    return units, "".join(lines)


def place_shape(box, x, y, orientation):
    if orientation not in ORIENTATIONS:
        fail(f"unknown pin orientation {orientation}")
    corners = [ORIENTATIONS[orientation](*corner) for corner in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_taps(path):
    # Supply pins only, one entry per port shape, in the layout's own units
    units, text = read_pins_section(path)
    taps = []
    for statement in text.split(";"):
        if not statement.strip():
            continue
        start = PIN_START.match(statement)
        if not start:
            fail(f"{path} has a PINS statement that is not a pin: {statement.strip()[:80]}")
        use = PIN_USE.search(statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        name = start.group(1)
        net = PIN_NET.search(statement)
        if not net:
            fail(f"supply pin {name} names no net")
        if re.search(r"\+\s+(POLYGON|VIA)\b", statement):
            fail(f"supply pin {name} has a polygon or via, which this check does not read")
        ports = re.split(r"\+\s+PORT\b", statement)[1:] or [statement]
        for port in ports:
            shapes = PIN_SHAPE.findall(port)
            places = PIN_PLACE.findall(port)
            if not shapes or len(places) != 1:
                fail(f"supply pin {name} has a port with {len(shapes)} shapes and {len(places)} placements")
            x, y, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
            for layer, *box in shapes:
                placed = place_shape([int(value) for value in box], x, y, orientation)
                taps.append({"name": name, "net": net.group(1), "layer": layer, "box": placed})
    return units, taps


def describe(tap, units):
    box = " ".join(f"{value / units:.3f}" for value in tap["box"])
    return f"{tap['net']} {tap['name']} {tap['layer']} ({box})"


def key(tap):
    return tap["net"], tap["layer"], tap["box"]


def main():
    parser = argparse.ArgumentParser(description="Compare the supply taps of a final DEF with those of a layout abstract")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--abstract", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    print(f"taps: {arguments.def_path} against {arguments.abstract}")
    reference_units, reference = read_taps(arguments.abstract)
    units, found = read_taps(arguments.def_path)
    if not reference:
        fail(f"{arguments.abstract} has no supply taps")
    if units != reference_units:
        fail(f"units differ, {units} per um against {reference_units}")

    # Match each reference tap by its rail, layer and box
    unmatched = list(found)
    missing = 0
    for tap in reference:
        same = [other for other in unmatched if key(other) == key(tap)]
        if same:
            unmatched.remove(same[0])
            renamed = "" if same[0]["name"] == tap["name"] else f", now named {same[0]['name']}"
            print(f"taps: same     {describe(tap, units)}{renamed}")
            continue
        missing += 1
        print(f"taps: MISSING  {describe(tap, units)}")
        for other in unmatched:
            if other["name"] == tap["name"]:
                print(f"taps:   found  {describe(other, units)}")

    # Every supply shape of the layout must stand in the abstract
    for other in unmatched:
        print(f"taps: EXTRA    {describe(other, units)}")

    rails = sorted({tap["net"] for tap in reference})
    counts = ", ".join(f"{sum(tap['net'] == rail for tap in reference)} {rail}" for rail in rails)
    if missing or unmatched:
        fail(f"{missing} of {len(reference)} taps ({counts}) missing, {len(unmatched)} supply shapes extra")
    print(f"taps: PASS, {len(reference)} taps ({counts}) equal in rail, layer, place and size")


if __name__ == "__main__":
    main()
