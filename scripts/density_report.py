#!/usr/bin/env python3
"""Metal density, decap and spare report from the project's checks"""

import argparse
import hashlib
import json
import os
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


class ReportError(Exception):
    """A log that is missing or cannot be read"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_log(path, name):
    """Read a check's log, which must end in its own verdict."""
    if not os.path.isfile(path):
        raise ReportError(f"missing log {path}")
    lines = open(path).read().splitlines()
    verdicts = [line for line in lines if re.match(rf"^{name}: (PASS|FAIL)", line)]
    if not verdicts:
        raise ReportError(f"{path} has no '{name}: PASS' or '{name}: FAIL' line; the check did not finish")
    if verdicts[-1] not in (f"{name}: PASS", f"{name}: FAIL"):
        raise ReportError(f"{path}: {verdicts[-1]}")
    return lines, verdicts[-1] == f"{name}: PASS"


def find(lines, pattern, path, what):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match
    raise ReportError(f"{path} has no line with {what}")


def read_density(path, windows_path):
    lines, passed = read_log(path, "density_gradient")
    counts = find(lines, r"^\s+(\d+) windows judged, (\d+) on SRAMs left out, (\d+) edge slivers left out", path,
                  "the window counts")
    limit = find(lines, r"^\s+limit ([\d.]+) points between 4-neighbours", path, "the limit")
    layers = {}
    for line in lines:
        match = re.match(r"^\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(.*?)\s*(ok|FAIL)$", line)
        if match:
            layers[match.group(1)] = {
                "layer": match.group(1), "min_pct": float(match.group(2)), "mean_pct": float(match.group(3)),
                "max_pct": float(match.group(4)), "worst_step_points": float(match.group(5)),
                "pairs_over": int(match.group(6)), "worst_pair": match.group(7), "state": match.group(8),
            }
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise ReportError(f"{path} has no result for {', '.join(missing)}")

    # Hold the window table to the log's count
    judged = int(counts.group(1))
    if not os.path.isfile(windows_path):
        raise ReportError(f"missing window table {windows_path}")
    rows = open(windows_path).read().splitlines()
    if rows[:1] != ["layer,x_um,y_um,width_um,height_um,density_pct"]:
        raise ReportError(f"{windows_path}: unexpected header")
    for layer in LAYERS:
        found = sum(1 for row in rows[1:] if row.split(",")[0] == layer)
        if found != judged:
            raise ReportError(f"{windows_path} has {found} {layer} windows, the log {judged}")
    return {
        "passed": passed, "limit_points": float(limit.group(1)), "windows_judged": judged,
        "windows_on_srams": int(counts.group(2)), "edge_slivers": int(counts.group(3)),
        "layers": [layers[layer] for layer in LAYERS],
    }


def read_decap(path):
    lines, passed = read_log(path, "decap_windows")
    cells = find(lines, r"^\s+(\d+) decap cells, ([\d.]+) um2, against ([\d.]+) um2", path, "the decap area")
    windows = find(lines, r"^\s+(\d+) windows of ([\d.]+) um with rows judged, (\d+) with under ([\d.]+) um2", path,
                   "the window counts")
    share = find(lines, r"^\s+(ok|FAIL)\s+decap is ([\d.]+)% of standard-cell area, at least ([\d.]+)%", path,
                 "the decap share")
    empty = find(lines, r"^\s+(ok|FAIL)\s+windows without decap: (\d+) of (\d+), fewest decaps in a window: (\d+)",
                 path, "the windows without decap")
    return {
        "passed": passed, "decap_cells": int(cells.group(1)), "decap_area_um2": float(cells.group(2)),
        "cell_area_um2": float(cells.group(3)), "share_pct": float(share.group(2)),
        "least_share_pct": float(share.group(3)), "windows_judged": int(windows.group(1)),
        "window_um": float(windows.group(2)), "windows_left_out": int(windows.group(3)),
        "least_free_row_um2": float(windows.group(4)), "windows_without_decap": int(empty.group(2)),
        "fewest_decaps_in_a_window": int(empty.group(4)),
    }


def read_spares(distance_path, share_path):
    lines, distance_passed = read_log(distance_path, "spare_distance")
    sites = find(lines, r"^\s+row sites measured: (\d+)", distance_path, "the row sites")
    farthest = {}
    for kind in ("flop", "gate"):
        match = find(lines, rf"^\s+(ok|FAIL)\s+farthest site from a spare {kind}: ([\d.]+) um at "
                            rf"\(([\d.]+), ([\d.]+)\), limit ([\d.]+)", distance_path, f"the farthest {kind} site")
        farthest[kind] = {"distance_um": float(match.group(2)), "x_um": float(match.group(3)),
                          "y_um": float(match.group(4)), "limit_um": float(match.group(5)), "state": match.group(1)}
    lines, share_passed = read_log(share_path, "spare_share")
    counts = find(lines, r"^\s+spare flops (\d+), spare gates (\d+)", share_path, "the spare counts")
    instances = find(lines, r"^\s+instances without fill and decap: (\d+)", share_path, "the instance count")
    share = find(lines, r"^\s+(ok|FAIL)\s+spare flops and gates are ([\d.]+)% of instances, at least ([\d.]+)%",
                 share_path, "the spare share")
    return {
        "passed": distance_passed and share_passed, "row_sites": int(sites.group(1)), "farthest": farthest,
        "flops": int(counts.group(1)), "gates": int(counts.group(2)), "instances": int(instances.group(1)),
        "share_pct": float(share.group(2)), "least_share_pct": float(share.group(3)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="filled GDS that the density check read")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF that the other checks read")
    parser.add_argument("--logs", required=True, help="folder of the checks' logs and the window table")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    paths = {name: os.path.join(args.logs, f"{name}.log")
             for name in ("density_gradient", "decap_windows", "spare_distance", "spare_share")}
    windows_path = os.path.join(args.logs, "windows.csv")
    # Remove the last outputs, so that a failed run leaves none
    for path in (args.report, args.json):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        print(f"density_report: reading the checks' logs in {args.logs}")
        density = read_density(paths["density_gradient"], windows_path)
        decap = read_decap(paths["decap_windows"])
        spares = read_spares(paths["spare_distance"], paths["spare_share"])
        inputs = {}
        for path in (args.gds, args.def_path, windows_path, *paths.values()):
            if not os.path.isfile(path):
                raise ReportError(f"missing {path}")
            inputs[path] = sha256(path)
    except (ReportError, OSError, ValueError) as error:
        print(f"density_report: FAIL, cannot report: {type(error).__name__}: {error}")
        return 1

    failed = not (density["passed"] and decap["passed"] and spares["passed"])
    lines = [
        "Metal density, decap and spares of trigger_summary, written by scripts/density_report.py",
        f"Filled GDS {args.gds}",
        f"Final DEF {args.def_path}",
        "",
        f"Density of each 100 um window over the core, outside the SRAMs ({density['windows_judged']} windows judged, "
        f"{density['windows_on_srams']} on SRAMs and {density['edge_slivers']} at the core edge left out)",
        "",
        f"  {'layer':7} {'min %':>6} {'mean %':>7} {'max %':>6} {'worst step':>10} {'limit':>6}  worst pair",
    ]
    for layer in density["layers"]:
        lines.append(f"  {layer['layer']:7} {layer['min_pct']:6.1f} {layer['mean_pct']:7.1f} {layer['max_pct']:6.1f} "
                     f"{layer['worst_step_points']:10.1f} {density['limit_points']:6.0f}  {layer['worst_pair']} "
                     f"{'PASS' if layer['state'] == 'ok' else 'FAIL'}")
    worst = max(density["layers"], key=lambda layer: layer["worst_step_points"])
    lines += [
        f"  worst step {worst['worst_step_points']:.1f} points on {worst['layer']}, limit {density['limit_points']:.0f}",
        "",
        f"Decap (scripts/decap_windows.py on the final DEF)",
        "",
        f"  {decap['decap_cells']} decap cells, {decap['decap_area_um2']:.0f} um2, {decap['share_pct']:.2f}% of "
        f"{decap['cell_area_um2']:.0f} um2 of other cells, at least {decap['least_share_pct']:.0f}%",
        f"  {decap['windows_judged']} windows of {decap['window_um']:.0f} um with rows, "
        f"{decap['windows_without_decap']} without decap, fewest decaps in a window {decap['fewest_decaps_in_a_window']} "
        f"({decap['windows_left_out']} windows with under {decap['least_free_row_um2']:.0f} um2 of free rows left out)",
        "",
        "Spares (scripts/spare_distance.py and scripts/spare_share.py on the final DEF)",
        "",
        f"  {spares['flops']} spare flops and {spares['gates']} spare gates, {spares['share_pct']:.2f}% of "
        f"{spares['instances']} instances without fill and decap, at least {spares['least_share_pct']:.0f}%",
    ]
    for kind, farthest in spares["farthest"].items():
        lines.append(f"  farthest of {spares['row_sites']} row sites from a spare {kind}: {farthest['distance_um']:.1f} um "
                     f"at ({farthest['x_um']:.1f}, {farthest['y_um']:.1f}), limit {farthest['limit_um']:.0f}")
    lines += [
        "",
        f"  {'check':17} verdict",
        f"  {'density_gradient':17} {'PASS' if density['passed'] else 'FAIL'}",
        f"  {'decap_windows':17} {'PASS' if decap['passed'] else 'FAIL'}",
        f"  {'spare_distance':17} {'PASS' if spares['farthest']['flop']['state'] == 'ok' and spares['farthest']['gate']['state'] == 'ok' else 'FAIL'}",
        f"  {'spare_share':17} {'PASS' if spares['share_pct'] >= spares['least_share_pct'] else 'FAIL'}",
        "",
        "Inputs",
    ] + [f"  {digest}  {path}" for path, digest in inputs.items()]
    lines += ["", "density_report: " + ("FAIL" if failed else "PASS")]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.json, "w") as handle:
        json.dump({"report": "density", "gds": args.gds, "def": args.def_path, "density": density, "decap": decap,
                   "spares": spares, "inputs": inputs, "verdict": "fail" if failed else "pass"}, handle, indent=1)
    print(f"  worst step {worst['worst_step_points']:.1f} points ({worst['layer']}), decap {decap['share_pct']:.2f}%, "
          f"farthest spare {max(item['distance_um'] for item in spares['farthest'].values()):.1f} um, "
          f"spares {spares['share_pct']:.2f}%")
    print(f"  report in {args.report}")
    print("density_report: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
