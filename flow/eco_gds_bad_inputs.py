#!/usr/bin/env python3
"""Refill of a metal-only change against broken and changed inputs"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds  # noqa: E402
from eco_gds import ROUTED_LAYERS  # noqa: E402

METAL2 = 10
WIRE_WIDTH = 0.2


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def fill_region(layout, top, number):
    region = db.Region()
    for index in gds.layer_indexes(layout, number, gds.FILL_DATATYPE):
        region.insert(top.shapes(index))
    region.merged_semantics = False
    return region


def pick_fill_piece(layout, top):
    # Take a whole Metal2 fill piece nearest the middle of the die, so that the wire leaves room on both sides
    middle = top.bbox().center()
    side = round(0.9 * gds.PIECE_LARGEST / layout.dbu)
    pieces = [polygon.bbox() for polygon in fill_region(layout, top, METAL2).each()
              if polygon.bbox().width() >= side and polygon.bbox().height() >= side]
    if not pieces:
        raise RuntimeError(f"no Metal2 fill piece of {0.9 * gds.PIECE_LARGEST} um or more each way")
    return min(pieces, key=lambda box: abs(box.center().x - middle.x) + abs(box.center().y - middle.y))


def add_wire(source, path, box, dbu):
    # Add a Metal2 segment across the piece to the first routed net of the DEF
    y = round(box.center().y * dbu * 1000 / 5) * 5
    x0 = round((box.left * dbu - 2.0) * 1000 / 5) * 5
    x1 = round((box.right * dbu + 2.0) * 1000 / 5) * 5
    added = False
    in_nets = False
    with open(source) as reader, open(path, "w") as writer:
        for line in reader:
            writer.write(line)
            if line.startswith("NETS "):
                in_nets = True
            if in_nets and not added and line.lstrip().startswith("+ ROUTED "):
                writer.write(f"      NEW Metal2 ( {x0} {y} ) ( {x1} * )\n")
                added = True
    if not added:
        raise RuntimeError(f"no routed net in {source}")
    return db.DBox(x0 / 1000, y / 1000 - WIRE_WIDTH / 2, x1 / 1000, y / 1000 + WIRE_WIDTH / 2)


def move_cell(source, path):
    # Move the first placed cell one site to the right
    pattern = re.compile(r"^(\s*- \S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")
    moved = None
    with open(source) as reader, open(path, "w") as writer:
        for line in reader:
            match = pattern.match(line) if moved is None else None
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}\n"
                moved = line.split()[1]
            writer.write(line)
    if moved is None:
        raise RuntimeError(f"no placed cell in {source}")
    return moved


def check_refill(path, base, wire, piece, margin):
    """Problems of a refilled GDS around an added Metal2 wire, an empty list where there are none."""
    layout, top = read_layout(path)
    base_layout, base_top = base
    dbu = layout.dbu
    wire_box = wire.to_itype(dbu)
    keep = round(gds.PIECE_KEEP / dbu)
    window = db.Region(wire_box.enlarged(round((margin + 2 * (gds.PIECE_LARGEST + gds.PIECE_SPACE)) / dbu)))
    problems = []

    # No fill piece within the keep-out of the new wire
    fill = fill_region(layout, top, METAL2)
    near = fill.interacting(db.Region(wire_box).sized(keep - 1))
    if not near.is_empty():
        problems.append(f"{near.count()} Metal2 fill pieces within {gds.PIECE_KEEP} um of the new wire")

    # Fill outside the window as in the base GDS, on every routed layer
    for name, number, _ in ROUTED_LAYERS:
        later = fill_region(layout, top, number)
        before = fill_region(base_layout, base_top, number)
        differing = (later ^ before) - window
        if not differing.is_empty():
            problems.append(f"{name} fill differs from the base GDS in {differing.count()} places outside the change")

    # Fill put back beside the wire, in the place of the piece that it crossed
    regained = fill & db.Region(piece)
    if regained.is_empty():
        problems.append("no Metal2 fill put back beside the new wire")
    return problems


def run(command, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = [line for line in open(log_path).read().splitlines() if line.strip()]
    return code, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="refill command without --def, --base-gds, --out and --report")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--base-gds", required=True, help="filled GDS of that DEF")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.base_gds):
        if not os.path.isfile(path):
            print(f"eco_gds_bad_inputs: FAIL, missing {path}")
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    print(f"eco_gds_bad_inputs: copies of {arguments.def_file} and {arguments.base_gds} in {arguments.work}")

    # Write the changed and broken inputs
    base = read_layout(arguments.base_gds)
    piece = pick_fill_piece(*base)
    wire_def = os.path.join(arguments.work, "added_wire.def")
    wire = add_wire(arguments.def_file, wire_def, piece, base[0].dbu)
    print(f"  writing added_wire.def: a Metal2 wire from ({wire.left:.2f}, {wire.bottom:.2f}) to "
          f"({wire.right:.2f}, {wire.top:.2f}) across a fill piece", flush=True)
    moved_def = os.path.join(arguments.work, "moved_cell.def")
    print(f"  writing moved_cell.def: {move_cell(arguments.def_file, moved_def)} moved right by one site", flush=True)
    truncated = os.path.join(arguments.work, "truncated.gds")
    with open(arguments.base_gds, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read(1 << 20))
    print("  writing truncated.gds: the first MiB of the base GDS")

    # Each case: title, DEF, base GDS, whether the refill must pass, and a line its log must hold
    command = shlex.split(arguments.command) + ["--margin", str(arguments.margin)]
    cases = [
        ("unchanged", "the final DEF on its own GDS", arguments.def_file, arguments.base_gds, True,
         "no routing changed"),
        ("added_wire", "a Metal2 wire added", wire_def, arguments.base_gds, True, "changed routing areas within"),
        ("moved_cell", "a cell moved by one site", moved_def, arguments.base_gds, False, "cells differ"),
        ("truncated_base", "a truncated base GDS", arguments.def_file, truncated, False, "cannot read"),
    ]
    passed = 0
    failed = 0
    outputs = {}
    for name, title, def_file, base_gds, must_pass, wanted in cases:
        out = os.path.join(arguments.work, name + ".gds")
        report = os.path.join(arguments.work, name + "_fill.rpt")
        for path in (out, report):
            if os.path.exists(path):
                os.remove(path)
        print(f"  refilling, {title}", flush=True)
        code, lines, seconds = run(command + ["--def", def_file, "--base-gds", base_gds, "--out", out, "--report", report],
                                   os.path.join(arguments.work, name + ".log"))
        found = any(wanted in line for line in lines)
        good = (code == 0) == must_pass and found
        passed += good
        failed += not good
        last = lines[-1] if lines else "no output"
        print(f"  {'ok' if good else 'FAIL':5} {title}: must {'pass' if must_pass else 'fail'}, exit {code} after "
              f"{seconds:.0f} s, '{last}'" + ("" if found else f", no line with '{wanted}'"), flush=True)
        if code == 0:
            outputs[name] = out
            for line in open(report).read().splitlines()[1:]:
                print(f"        {line}")

    # Judge the refilled GDS files around the new wire; the unchanged one still has fill under it
    checks = [("added_wire", "the refill of the added wire", True),
              ("unchanged", "the unchanged GDS read against the added wire", False)]
    for name, title, must_pass in checks:
        if name not in outputs:
            print(f"  FAIL  {title}: no GDS to judge")
            failed += 1
            continue
        problems = check_refill(outputs[name], base, wire, piece, arguments.margin)
        good = (not problems) == must_pass
        passed += good
        failed += not good
        print(f"  {'ok' if good else 'FAIL':5} {title}: must {'pass' if must_pass else 'fail'}, "
              + ("; ".join(problems) if problems else "fill clear of the wire, put back beside it, the same elsewhere"))

    # The unchanged refill carries every fill shape over as it was
    if "unchanged" in outputs:
        layout, top = read_layout(outputs["unchanged"])
        differing = [name for name, number, _ in ROUTED_LAYERS
                     if not (fill_region(layout, top, number) ^ fill_region(*base, number)).is_empty()]
        good = not differing
        passed += good
        failed += not good
        print(f"  {'ok' if good else 'FAIL':5} the unchanged refill's metal fill: "
              + (f"differs on {', '.join(differing)}" if differing else "the same as the base GDS on every routed layer"))

    if failed:
        print("eco_gds_bad_inputs: FAIL, a case did not give its expected result")
    else:
        print("eco_gds_bad_inputs: PASS, every case gave its expected result")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
