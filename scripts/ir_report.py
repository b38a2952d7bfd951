#!/usr/bin/env python3
"""Static IR drop report from the sign-off run"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|ANTENNA|TAP|PHY)_")


class ReportError(Exception):
    """An input that is missing or cannot be read"""


# Half width and height in um of the regions whose edges the tap currents cross, tried in turn
TAP_REGIONS = [(4.0, 1.2), (6.0, 2.0), (8.0, 3.0), (12.0, 4.0)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    return path


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path} line {line_number}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{path} line {line_number}: '{text}' is not finite")
    return value


def read_solver_log(path):
    """Take the solver's own summary lines of one net."""
    fields = {}
    for line in open(path):
        match = re.match(r"^(Total power|Supply voltage|Worstcase voltage|Worstcase IR drop|Average IR drop)\s*:\s*(\S+)", line)
        if match:
            fields[match.group(1)] = number(match.group(2), path, 0)
    for name in ("Total power", "Supply voltage", "Worstcase IR drop"):
        if name not in fields:
            raise ReportError(f"{path} has no '{name}' line")
    return fields


def read_voltages(path, rail):
    """Read every pin's voltage of one net."""
    names, layers, points, volts = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise ReportError(f"{path} line {line_number}: {len(row)} fields, not 6")
            if not row[1].startswith(rail):
                raise ReportError(f"{path} line {line_number}: terminal {row[1]} is not on {rail}")
            names.append(row[0].replace("\\", ""))
            layers.append(row[2])
            points.append((number(row[3], path, line_number), number(row[4], path, line_number)))
            volts.append(number(row[5], path, line_number))
    if not volts:
        raise ReportError(f"{path} holds no pin")
    return names, layers, numpy.array(points), numpy.array(volts)


def read_tap_currents(path, taps, half_width, half_height):
    """Sum the current that leaves each tap's region through the top metals."""
    currents = [0.0] * len(taps)
    segments = 0

    def inside(x, y, tap):
        return abs(x - tap[1]) <= half_width and abs(y - tap[2]) <= half_height

    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            raise ReportError(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ReportError(f"{path} line {line_number}: {len(row)} fields, not 7")
            current = number(row[6], path, line_number)
            segments += 1
            if not (row[0].startswith("TopMetal") and row[3].startswith("TopMetal")):
                continue
            start = (number(row[1], path, line_number), number(row[2], path, line_number))
            end = (number(row[4], path, line_number), number(row[5], path, line_number))
            for index, tap in enumerate(taps):
                if inside(*start, tap) != inside(*end, tap):
                    currents[index] += current
    if segments == 0:
        raise ReportError(f"{path} holds no segment")
    return currents, segments


def read_die(def_path):
    """Take the die box and the instance count from the DEF header."""
    units = None
    die = None
    with open(need(def_path)) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "DIEAREA" and units:
                die = [int(words[index]) / units for index in (2, 3, 6, 7)]
            elif words and words[0] == "COMPONENTS":
                if die is None:
                    break
                return die, int(words[1])
    raise ReportError(f"{def_path} has no DIEAREA or COMPONENTS line")


def colour_ramp(values):
    """Map 0..1 onto dark blue, cyan, yellow and red."""
    anchors = numpy.array([0.0, 0.35, 0.7, 1.0])
    colours = numpy.array([[20, 30, 110], [40, 190, 210], [250, 220, 60], [200, 20, 20]], dtype=float)
    values = numpy.clip(values, 0.0, 1.0)
    channels = [numpy.interp(values, anchors, colours[:, channel]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, image):
    """Write an RGB array as an 8-bit PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def fill_holes(worst):
    """Give an empty bin its neighbours' worst value where most of them hold pins."""
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    height, width = worst.shape
    neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    held = (neighbours >= 0).sum(axis=0)
    filled = worst.copy()
    holes = (worst < 0) & (held >= 5)
    filled[holes] = neighbours.max(axis=0)[holes]
    return filled


def draw_map(path, die, rails, scale_mv, bin_um):
    """Draw each rail's worst drop per bin side by side, with the taps and a scale."""
    panel_width = int(math.ceil(die[2] / bin_um))
    panel_height = int(math.ceil(die[3] / bin_um))
    gap = 12
    bar_height = 12
    tick_height = 8
    width = panel_width * len(rails) + gap * (len(rails) - 1)
    height = panel_height + gap + bar_height + tick_height
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for index, rail in enumerate(rails):
        worst = numpy.full((panel_height, panel_width), -1.0)
        columns = numpy.clip((rail["points"][:, 0] / bin_um).astype(int), 0, panel_width - 1)
        rows = numpy.clip(panel_height - 1 - (rail["points"][:, 1] / bin_um).astype(int), 0, panel_height - 1)
        numpy.maximum.at(worst, (rows, columns), rail["drop_mv"])
        worst = fill_holes(worst)
        panel = colour_ramp(worst / scale_mv)
        panel[worst < 0] = (200, 200, 200)

        # Mark the taps
        for _, x, y in rail["taps"]:
            column = min(int(x / bin_um), panel_width - 1)
            row = min(panel_height - 1 - int(y / bin_um), panel_height - 1)
            panel[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (0, 0, 0)
            panel[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (255, 255, 255)
        left = index * (panel_width + gap)
        image[:panel_height, left:left + panel_width] = panel

    # Scale bar across the picture with a tick every mV
    top = panel_height + gap
    ramp = colour_ramp(numpy.linspace(0.0, 1.0, width))
    image[top:top + bar_height] = ramp[None, :, :]
    for millivolt in range(int(scale_mv) + 1):
        column = min(int(round(millivolt / scale_mv * (width - 1))), width - 1)
        length = tick_height if millivolt % 5 == 0 else tick_height // 2
        image[top + bar_height:top + bar_height + length, max(column - 1, 0):column + 1] = (0, 0, 0)
    write_png(path, image)
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off out folder, with ir/ and report.json")
    parser.add_argument("--run", required=True, help="name of the run that made the folder")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the taps")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--target-mv", type=float, default=24.0, help="drop target at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the target")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--picture", help="PNG of the drop map")
    parser.add_argument("--bin", type=float, default=7.56, help="um of one pixel, two cell rows by default")
    args = parser.parse_args()

    # Remove the last outputs, so that a failed run leaves none
    for path in (args.report, args.json, args.picture):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        print(f"ir_report: reading {args.signoff} (run {args.run})")
        ir_dir = os.path.join(args.signoff, "ir")
        if not os.path.isdir(ir_dir):
            raise ReportError(f"missing folder {ir_dir}")
        report_path = need(os.path.join(args.signoff, "report.json"))
        inputs = {}

        # Power of the run
        signoff = json.load(open(report_path))
        inputs[report_path] = sha256(report_path)
        power_check = signoff.get("checks", {}).get("power")
        if not power_check or "power_mw" not in power_check.get("figures", {}):
            raise ReportError(f"{report_path} has no power figures")
        power = {name: figure["value"] for name, figure in power_check["figures"].items()}
        power_text = next((item["text"] for item in power_check["items"] if item["name"] == "total"), "")
        ir_check = signoff.get("checks", {}).get("ir")
        if not ir_check:
            raise ReportError(f"{report_path} has no ir check")
        print(f"  power {power['power_mw']:.2f} mW: {power_text}")

        # Taps from the sign-off configuration
        config = tomllib.load(open(need(args.config), "rb"))
        inputs[args.config] = sha256(args.config)
        sources = config.get("power", {}).get("sources", {})
        die, instances = read_die(args.def_path)
        supply_v = read_solver_log(need(os.path.join(ir_dir, "VDD.log")))["Supply voltage"]
        if supply_v <= 0:
            raise ReportError(f"VDD.log gives a supply of {supply_v} V")

        rails = []
        for rail in RAILS:
            voltage_path = need(os.path.join(ir_dir, f"{rail}.voltage.csv"))
            current_path = need(os.path.join(ir_dir, f"{rail}.current.csv"))
            log_path = need(os.path.join(ir_dir, f"{rail}.log"))
            for path in (voltage_path, current_path, log_path):
                inputs[path] = sha256(path)
            taps = sources.get(rail)
            if not taps:
                raise ReportError(f"{args.config} has no power.sources.{rail}")
            solver = read_solver_log(log_path)
            names, layers, points, volts = read_voltages(voltage_path, rail)
            listed = len(set(names))
            if listed != instances:
                raise ReportError(f"{voltage_path} lists {listed} instances, the DEF {instances}; the file may be cut short")
            ground = solver["Supply voltage"]
            drop = (supply_v - volts) if rail == "VDD" else (volts - ground)
            drop_mv = 1000.0 * drop

            # Worst pin, a logic cell before fill or decap where they tie
            worst_mv = float(drop_mv.max())
            tied = numpy.flatnonzero(drop_mv >= worst_mv - 1e-9)
            pick = min(tied, key=lambda index: (bool(PHYSICAL_CELL.match(names[index])), index))
            near = int(numpy.count_nonzero(drop_mv >= worst_mv - 0.1))
            solver_mv = 1000.0 * solver["Worstcase IR drop"]
            if abs(solver_mv - worst_mv) > 0.05 + 0.005 * solver_mv:
                raise ReportError(f"{rail}: worst pin drop {worst_mv:.3f} mV disagrees with the solver's "
                                  f"{solver_mv:.3f} mV in {log_path}; the voltage file may be cut short")

            # Tap currents, held to the rail current
            rail_ma = power["power_mw"] / supply_v
            # Widen the regions around the taps until no mesh segment steps over their edge, which the sum shows
            for half_width, half_height in TAP_REGIONS:
                currents, segments = read_tap_currents(current_path, taps, half_width, half_height)
                tap_sum_ma = 1000.0 * sum(currents)
                if abs(tap_sum_ma - rail_ma) <= 0.01 * rail_ma:
                    break
            else:
                raise ReportError(f"{rail}: the taps carry {tap_sum_ma:.2f} mA, not the {rail_ma:.2f} mA of "
                                  f"{power['power_mw']:.2f} mW, in regions up to {half_width} x {half_height} um "
                                  f"around each; tap regions or {current_path} are wrong")
            if (half_width, half_height) != TAP_REGIONS[0]:
                print(f"  {rail}: tap regions widened to +-{half_width} x +-{half_height} um")
            print(f"  {rail}: {len(volts)} pins, {segments} segments, worst {worst_mv:.2f} mV, taps {tap_sum_ma:.1f} mA")
            rails.append({
                "rail": rail, "supply_v": supply_v, "pins": len(volts), "segments": segments,
                "worst_mv": worst_mv, "worst_pct": 100.0 * worst_mv / (1000.0 * supply_v),
                "mean_mv": float(drop_mv.mean()), "pins_within_0p1_mv": near,
                "worst_x_um": float(points[pick, 0]), "worst_y_um": float(points[pick, 1]),
                "worst_layer": layers[pick], "worst_instance": names[pick],
                "solver_worst_mv": solver_mv, "rail_current_ma": rail_ma, "tap_sum_ma": tap_sum_ma,
                "taps": [{"name": f"{rail}_tap{index}", "layer": tap[0], "x_um": tap[1], "y_um": tap[2],
                          "current_ma": 1000.0 * current} for index, (tap, current) in enumerate(zip(taps, currents))],
                "points": points, "drop_mv": drop_mv, "tap_points": taps,
            })
    except (ReportError, OSError, KeyError, TypeError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_report: FAIL, cannot report: {type(error).__name__}: {error}")
        return 1

    # Judge against the target at the scaled power
    limit_at_peak = args.target_mv / args.scale
    failed = False
    for rail in rails:
        rail["scaled_mv"] = rail["worst_mv"] * args.scale
        rail["margin_mv"] = args.target_mv - rail["scaled_mv"]
        rail["verdict"] = "pass" if rail["scaled_mv"] <= args.target_mv else "fail"
        failed |= rail["verdict"] != "pass"

    # Drop map
    picture = None
    if args.picture:
        scale_mv = math.ceil(max(rail["worst_mv"] for rail in rails))
        maps = [{"points": rail["points"], "drop_mv": rail["drop_mv"], "taps": rail["tap_points"]} for rail in rails]
        width, height = draw_map(args.picture, die, maps, scale_mv, args.bin)
        picture = {"path": args.picture, "width": width, "height": height, "bin_um": args.bin, "scale_mv": scale_mv}
        print(f"  drop map {width} x {height} pixels, {args.bin:.2f} um bins, scale 0 to {scale_mv} mV: {args.picture}")

    # Text report
    lines = [
        f"Static IR drop of trigger_summary, written by scripts/ir_report.py",
        f"Run {args.run}: {args.signoff}",
        "",
        f"Power at the workload: {power['power_mw']:.2f} mW ({power_text})",
        "",
        f"  {'part':16} {'mW':>8}",
    ]
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        key = f"{name}_power_mw"
        if key in power:
            lines.append(f"  {name:16} {power[key]:8.2f}")
    if "workload_ns" in power:
        lines.append(f"  over {power['workload_ns'] / 1000.0:.1f} us of the workload run")
    lines += [
        "",
        "Worst static drop of each rail at that power, fed at the taps alone",
        "",
        f"  {'rail':4} {'pins':>7} {'worst mV':>9} {'% of ' + format(rails[0]['supply_v'], 'g') + ' V':>10} {'mean mV':>8} {'x um':>8} {'y um':>8} {'layer':7} instance",
    ]
    for rail in rails:
        lines.append(f"  {rail['rail']:4} {rail['pins']:7d} {rail['worst_mv']:9.2f} {rail['worst_pct']:10.3f} "
                     f"{rail['mean_mv']:8.2f} {rail['worst_x_um']:8.2f} {rail['worst_y_um']:8.2f} "
                     f"{rail['worst_layer']:7} {rail['worst_instance']} ({rail['pins_within_0p1_mv']} pins within 0.1 mV)")
    lines += [
        "",
        f"Against {args.target_mv:.0f} mV at {args.scale:g} times peak power ({limit_at_peak:.1f} mV at peak power, "
        f"since static drop is linear in current)",
        "",
        f"  {'rail':4} {'at peak mV':>10} {'x ' + format(args.scale, 'g') + ' mV':>10} {'target mV':>9} {'margin mV':>9}  verdict",
    ]
    for rail in rails:
        lines.append(f"  {rail['rail']:4} {rail['worst_mv']:10.2f} {rail['scaled_mv']:10.2f} {args.target_mv:9.1f} "
                     f"{rail['margin_mv']:9.2f}  {rail['verdict'].upper()}")
    lines += ["", "Current through each tap, from the solver's segment currents", "",
              f"  {'tap':9} {'layer':9} {'x um':>8} {'y um':>8} {'mA':>7}"]
    for rail in rails:
        for tap in rail["taps"]:
            lines.append(f"  {tap['name']:9} {tap['layer']:9} {tap['x_um']:8.2f} {tap['y_um']:8.2f} {tap['current_ma']:7.2f}")
        lines.append(f"  {rail['rail']} taps together {rail['tap_sum_ma']:.2f} mA, against {rail['rail_current_ma']:.2f} mA "
                     f"for {power['power_mw']:.2f} mW at {rail['supply_v']:g} V")
    lines += ["", "Sign-off ir check of the same run"]
    lines += [f"  {item['status'].upper():4} {item['name']}: {item['text']}" for item in ir_check.get("items", [])]
    if picture:
        lines += ["", f"Drop map: {picture['path']}, {picture['bin_um']:.2f} um bins, worst pin of each bin, "
                  f"scale 0 to {picture['scale_mv']} mV, VDD left and VSS right"]
    lines += ["", "Inputs"] + [f"  {digest}  {path}" for path, digest in inputs.items()]
    lines += ["", "ir_report: " + ("FAIL" if failed else "PASS")]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Figures for the check
    kept = [{key: value for key, value in rail.items() if key not in ("points", "drop_mv", "tap_points")}
            for rail in rails]
    with open(args.json, "w") as handle:
        json.dump({"report": "ir_drop", "run": args.run, "signoff": args.signoff, "power": power,
                   "target_mv": args.target_mv, "scale": args.scale, "rails": kept, "picture": picture,
                   "inputs": inputs, "verdict": "fail" if failed else "pass"}, handle, indent=1)
    for rail in rails:
        print(f"  {rail['verdict'].upper():4} {rail['rail']}: {rail['worst_mv']:.2f} mV at peak, "
              f"{rail['scaled_mv']:.2f} mV at {args.scale:g} times, target {args.target_mv:.0f} mV")
    print(f"  report in {args.report}")
    print("ir_report: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
