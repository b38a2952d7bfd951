#!/usr/bin/env python3
# Layout abstract of a final DEF

import argparse
import hashlib
import os
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
SECTION_KEYS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "COMPONENTMASKSHIFT")
PIN_START = re.compile(r"^\s*-\s+(\S+)")
PIN_SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"abstract: FAIL, {message}")


def read_layout(path):
    header = {}
    rows = []
    macro = None
    pins = []
    pin_count = None
    pins_read = False
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Copy the pins section line by line
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    pins_read = True
                    section = None
                    if macro is not None:
                        break
                    continue
                pins.append(line.rstrip("\n"))
                continue

            # Keep the first macro
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif macro is None and len(words) > 2 and words[0] == "-" and not words[2].startswith("sg13g2_"):
                    macro = line.rstrip("\n")
                    if not macro.rstrip().endswith(";"):
                        fail(f"{path} spreads component {words[1]} over several lines")
                continue

            # Skip every other section
            if section is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                continue
            if words[0] in HEADER_KEYS:
                if words[0] in header:
                    fail(f"{path} has two {words[0]} statements")
                header[words[0]] = line.strip()
            elif words[0] == "ROW":
                rows.append(line.strip())
            elif words[0] == "PINS":
                pin_count = int(words[1])
                section = "PINS"
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] in SECTION_KEYS:
                section = words[0]
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    if not pins_read:
        fail(f"{path} has no complete PINS section")
    if macro is None:
        fail(f"{path} places no macro")
    return header, rows, macro, pin_count, pins


def check_pins(path, pin_count, lines):
    # Count every pin, port, shape and placement, so that an unread statement stops the abstract
    text = "\n".join(lines)
    statements = [statement for statement in text.split(";") if statement.strip()]
    names = []
    supply = 0
    for statement in statements:
        match = PIN_START.match(statement)
        if not match:
            fail(f"{path} has a PINS statement that is not a pin: {statement.strip()[:80]}")
        ports = statement.count("+ PORT") or 1
        shapes = PIN_SHAPE.findall(statement)
        places = PIN_PLACE.findall(statement)
        if len(shapes) < ports or len(places) != ports:
            fail(f"pin {match.group(1)} has {ports} ports, {len(shapes)} shapes and {len(places)} placements")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            supply += 1
        names.append(match.group(1))
    if len(names) != pin_count:
        fail(f"{path} declares {pin_count} pins and holds {len(names)}")
    if len(set(names)) != len(names):
        fail(f"{path} names a pin twice")
    return len(names), supply


def main():
    parser = argparse.ArgumentParser(description="Write the outline, rows, pins and one macro of a final DEF as an abstract DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.def_path):
        fail(f"missing DEF {arguments.def_path}")
    print(f"abstract: reading {arguments.def_path}")
    header, rows, macro, pin_count, pins = read_layout(arguments.def_path)
    total, supply = check_pins(arguments.def_path, pin_count, pins)
    if not rows:
        fail(f"{arguments.def_path} has no rows, so the core area is unknown")
    with open(arguments.def_path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    print(f"abstract: {header['DIEAREA']}")
    print(f"abstract: {len(rows)} rows, {total} pins of which {supply} supply taps")
    print(f"abstract: kept macro {macro.split()[1]}")

    # Write the abstract
    name = os.path.basename(arguments.def_path)
    lines = [f"# Generated by scripts/layout_abstract.py from release {arguments.release}'s final layout "
             f"({name}, sha256 {digest}); rebuild it with make abstract"]
    lines += ["# One macro stays in, because the frozen check stops on a start without cells; no kept item reads it"]
    lines += [header[key] for key in HEADER_KEYS]
    lines += rows
    lines += ["COMPONENTS 1 ;", macro, "END COMPONENTS"]
    lines += [f"PINS {pin_count} ;"] + pins + ["END PINS", "END DESIGN"]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"abstract: wrote {arguments.out}")


if __name__ == "__main__":
    main()
