#!/usr/bin/env python3
# Fill rule check against planted faults

import argparse
import os
import subprocess
import sys

import klayout.db as db

METAL_FILL = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
FILL_DATATYPE = 22


def draw(path, faulty):
    # Draw on each metal fill layer a narrow piece, a close pair and a pair that meets at a corner
    # The clean copy widens the piece and moves the pairs 0.6 um apart.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("planted")
    for metal, number in METAL_FILL.items():
        shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
        y = 20.0 * metal
        width = 0.99 if faulty else 1.2
        gap = 0.3 if faulty else 0.6
        corner = 0.0 if faulty else 0.6
        shapes.insert(db.DBox(0.0, y, width, y + 4.0))
        shapes.insert(db.DBox(10.0, y, 12.0, y + 2.0))
        shapes.insert(db.DBox(12.0 + gap, y, 14.0 + gap, y + 2.0))
        shapes.insert(db.DBox(20.0, y, 22.0, y + 2.0))
        shapes.insert(db.DBox(22.0 + corner, y + 2.0 + corner, 24.0 + corner, y + 4.0 + corner))
    layout.write(path)


def run(arguments, gds, out):
    command = [arguments.python, arguments.script, "--gds", gds, "--top", "planted", "--deck", arguments.deck,
               "--out", out, "--threads", "2"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        print(f"  {line}")
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Show that the fill rule check fails on planted faults")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_rules.py"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0

    # Run the faulty copy, which must fail on both rules of every metal
    faulty = os.path.join(arguments.work, "faulty.gds")
    draw(faulty, True)
    print(f"fill_rules_bad_inputs: planted faults in {faulty}")
    status, lines = run(arguments, faulty, os.path.join(arguments.work, "faulty"))
    named = [f"M{metal}Fil.{rule}" for metal in METAL_FILL for rule in ("a1", "b")]
    missed = [rule for rule in named if not any(line.startswith(f"fill_rules:   {rule}: ") for line in lines)]
    if status == 0 or missed:
        print(f"fill_rules_bad_inputs: the faulty copy was not caught (exit {status}, rules not named: {' '.join(missed)})")
        failures += 1
    else:
        print(f"fill_rules_bad_inputs: the faulty copy failed on {' '.join(named)}, as it must")

    # Run the clean copy, which must pass
    clean = os.path.join(arguments.work, "clean.gds")
    draw(clean, False)
    print(f"fill_rules_bad_inputs: the same shapes within the rules in {clean}")
    status, lines = run(arguments, clean, os.path.join(arguments.work, "clean"))
    if status != 0:
        print(f"fill_rules_bad_inputs: the clean copy failed (exit {status})")
        failures += 1
    else:
        print("fill_rules_bad_inputs: the clean copy passed")

    print(f"fill_rules_bad_inputs: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
