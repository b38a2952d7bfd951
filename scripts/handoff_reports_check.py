#!/usr/bin/env python3
"""Check the hand-off IR and density reports"""

import argparse
import hashlib
import json
import math
import os
import struct
import sys


class Checker:
    """Collect one line for each item, failing on any missing or bad figure."""

    def __init__(self):
        self.failed = False

    def item(self, passed, text):
        self.failed |= not passed
        print(f"  {'ok' if passed else 'FAIL':5} {text}")
        return passed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(record, key):
    """Return a finite number from a record, or None."""
    value = record.get(key) if isinstance(record, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None
    return float(value)


def load(path, kind, checker):
    if not os.path.isfile(path):
        checker.item(False, f"missing report {path}")
        return None
    try:
        report = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        checker.item(False, f"{path} cannot be read: {error}")
        return None
    if not checker.item(isinstance(report, dict) and report.get("report") == kind, f"{path} holds the {kind} report"):
        return None
    return report


def check_inputs(report, checker):
    """Hold the report to the files it was made from."""
    inputs = report.get("inputs")
    if not checker.item(isinstance(inputs, dict) and inputs, "the report lists its inputs"):
        return
    changed = [path for path, digest in inputs.items() if not os.path.isfile(path) or sha256(path) != digest]
    checker.item(not changed, f"{len(inputs)} inputs unchanged since the report"
                 + (f"; changed or missing: {', '.join(changed)}" if changed else ""))


def check_picture(path, width, height, checker):
    try:
        with open(path, "rb") as handle:
            head = handle.read(24)
    except OSError:
        checker.item(False, f"missing picture {path}")
        return
    if not checker.item(head[:8] == b"\x89PNG\r\n\x1a\n" and head[12:16] == b"IHDR", f"{path} is a PNG"):
        return
    found = struct.unpack(">II", head[16:24])
    if width is None:
        checker.item(found[0] > 0 and found[1] > 0, f"{path} is {found[0]} x {found[1]} pixels")
    else:
        checker.item(found == (width, height), f"{path} is {found[0]} x {found[1]} pixels, the report says {width} x {height}")


def check_ir(path, args, checker):
    print(f"handoff_reports_check: IR drop report {path}")
    report = load(path, "ir_drop", checker)
    if report is None:
        return
    check_inputs(report, checker)
    power = figure(report.get("power"), "power_mw")
    checker.item(power is not None and power > 0, f"power at the workload {power or 0:.2f} mW")
    rails = {rail.get("rail"): rail for rail in report.get("rails", []) if isinstance(rail, dict)}
    limit = args.target_mv / args.scale
    for name in ("VDD", "VSS"):
        rail = rails.get(name)
        if not checker.item(rail is not None, f"{name} has a result"):
            continue
        worst = figure(rail, "worst_mv")
        place = [figure(rail, key) for key in ("worst_x_um", "worst_y_um")]
        if not checker.item(worst is not None and None not in place and bool(rail.get("worst_layer")),
                            f"{name} worst drop, place and layer are given"):
            continue
        checker.item(worst * args.scale <= args.target_mv,
                     f"{name} {worst:.2f} mV at peak power, {worst * args.scale:.2f} mV at {args.scale:g} times, "
                     f"target {args.target_mv:g} mV ({limit:.1f} mV at peak) at ({place[0]:.1f}, {place[1]:.1f}) "
                     f"on {rail['worst_layer']}")
        taps = rail.get("taps", [])
        currents = [figure(tap, "current_ma") for tap in taps]
        rail_ma = figure(rail, "rail_current_ma")
        if checker.item(len(taps) == args.taps and None not in currents and rail_ma,
                        f"{name} has {len(taps)} taps with currents, {args.taps} expected"):
            total = sum(currents)
            checker.item(abs(total - rail_ma) <= 0.01 * rail_ma,
                         f"{name} taps carry {total:.2f} mA of the rail's {rail_ma:.2f} mA")
    picture = report.get("picture") or {}
    if checker.item(bool(picture.get("path")), "the report names its drop map"):
        check_picture(picture["path"], picture.get("width"), picture.get("height"), checker)
    for path in args.doc_picture:
        check_picture(path, None, None, checker)
    checker.item(report.get("verdict") == "pass", f"the report's own verdict is {report.get('verdict')}")


def check_density(path, args, checker):
    print(f"handoff_reports_check: density report {path}")
    report = load(path, "density", checker)
    if report is None:
        return
    check_inputs(report, checker)
    density = report.get("density", {})
    layers = {layer.get("layer"): layer for layer in density.get("layers", []) if isinstance(layer, dict)}
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        layer = layers.get(name)
        values = [figure(layer, key) for key in ("min_pct", "mean_pct", "max_pct", "worst_step_points")] if layer else [None]
        if not checker.item(None not in values, f"{name} has minimum, mean, maximum and worst step"):
            continue
        low, mean, high, step = values
        checker.item(low <= mean <= high and step <= args.step_limit,
                     f"{name} {low:.1f} to {high:.1f}% (mean {mean:.1f}%), worst step {step:.1f} points, "
                     f"limit {args.step_limit:g}")
    decap = report.get("decap", {})
    share = figure(decap, "share_pct")
    empty = figure(decap, "windows_without_decap")
    fewest = figure(decap, "fewest_decaps_in_a_window")
    if checker.item(None not in (share, empty, fewest), "decap share and windows are given"):
        checker.item(share >= args.decap_pct and empty == 0 and fewest >= 1,
                     f"decap {share:.2f}% of cell area (at least {args.decap_pct:g}%), {empty:.0f} windows without "
                     f"decap, fewest in a window {fewest:.0f}")
    spares = report.get("spares", {})
    for kind in ("flop", "gate"):
        distance = figure(spares.get("farthest", {}).get(kind), "distance_um")
        if checker.item(distance is not None, f"distance to a spare {kind} is given"):
            checker.item(distance <= args.spare_um, f"farthest row site from a spare {kind} {distance:.1f} um, "
                                                    f"limit {args.spare_um:g}")
    spare_share = figure(spares, "share_pct")
    if checker.item(spare_share is not None, "spare share is given"):
        checker.item(spare_share >= args.spare_pct, f"spares {spare_share:.2f}% of instances, at least {args.spare_pct:g}%")
    checker.item(report.get("verdict") == "pass", f"the report's own verdict is {report.get('verdict')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="IR drop report, JSON")
    parser.add_argument("--density", required=True, help="density report, JSON")
    parser.add_argument("--doc-picture", nargs="*", default=[], help="copies of the drop map for the documents")
    parser.add_argument("--target-mv", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--taps", type=int, default=6, help="taps of each rail")
    parser.add_argument("--step-limit", type=float, required=True)
    parser.add_argument("--decap-pct", type=float, required=True)
    parser.add_argument("--spare-um", type=float, required=True)
    parser.add_argument("--spare-pct", type=float, required=True)
    args = parser.parse_args()
    checker = Checker()
    check_ir(args.ir, args, checker)
    check_density(args.density, args, checker)
    print("handoff_reports_check: " + ("FAIL" if checker.failed else "PASS"))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
