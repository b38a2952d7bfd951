#!/usr/bin/env python3
"""Floorplan and scan checks"""

import argparse
import fnmatch
import re
import sys

from def_reader import CheckError, kit_lefs, read_def, read_lef_sizes, read_settings

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_outline(path):
    outline = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            outline[words[0]] = float(words[1])
    return outline


def macro_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def check_outline(design, settings, outline, sizes):
    print("Outline")
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + round(3.78 * dbu))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    target = float(settings["utilization"])
    aspect = float(settings["aspect_ratio"])
    pinned = settings.get("core_size_pinned", "").split()
    if len(pinned) == 2:
        # A pinned core was sized at the target when it was pinned, and later releases' cells only add to it
        check(outline["utilization"] >= target - 0.005,
              f"outline utilization {100 * outline['utilization']:.2f}% on a core pinned at {100 * target:.0f}% "
              f"(synthesized cells with scan and macros), not below it")
    else:
        check(abs(outline["utilization"] - target) <= 0.005,
              f"outline utilization {100 * outline['utilization']:.2f}% against {100 * target:.0f}% (synthesized cells with scan and macros)")
    check(abs(core_width / core_height - aspect) <= 0.01 * aspect,
          f"core aspect {core_width / core_height:.3f} against {aspect}")
    check(abs(core_width - outline["core_width_um"]) < 0.5 and abs(core_height - outline["core_height_um"]) < 0.5,
          f"core {core_width:.2f} x {core_height:.2f} um as recorded ({outline['core_width_um']:.2f} x {outline['core_height_um']:.2f})")
    die_width = (design["die"][2] - design["die"][0]) / dbu
    die_height = (design["die"][3] - design["die"][1]) / dbu
    check(abs(die_width - outline["die_width_um"]) < 0.01 and abs(die_height - outline["die_height_um"]) < 0.01,
          f"die {die_width:.2f} x {die_height:.2f} um as recorded")
    cell_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        cell_area += width * height
    if len(pinned) == 2:
        check(abs(core_width - float(pinned[0])) < 0.48 and abs(core_height - float(pinned[1])) < 3.78,
              f"core {core_width:.2f} x {core_height:.2f} um as pinned ({pinned[0]} x {pinned[1]}, to whole sites and rows)")
    placed = cell_area / (core_width * core_height)
    print(f"  note  placed utilization {100 * placed:.1f}% with buffers and spares")
    return core


def check_macros(design, settings, sizes, core):
    print("SRAMs")
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    channel_min = float(settings["channel_min"]) * dbu
    masters = settings["sram_masters"].split()
    macros = {name: c for name, c in design["components"].items() if c["master"] in masters}
    check(len(macros) == 12, f"{len(macros)} SRAMs placed, 12 expected")
    boxes = {}
    for name, component in macros.items():
        boxes[name] = macro_box(component, sizes, dbu)
        check(component["status"] == "FIXED", f"{name} fixed")
        check(component["orient"] in ("N", "FS"), f"{name} orientation {component['orient']} is R0 or MX")
        box = boxes[name]
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3], f"{name} inside the core")
        check(box[0] % 5 == 0 and box[1] % 5 == 0, f"{name} on the manufacturing grid")

    # Pins face the logic: MX above the neighbour, R0 below it
    names = sorted(boxes)
    for name in names:
        box = boxes[name]
        pins_up = macros[name]["orient"] == "FS"
        above = [boxes[o] for o in names if o != name and boxes[o][1] >= box[3] and boxes[o][0] < box[2] and box[0] < boxes[o][2]]
        below = [boxes[o] for o in names if o != name and boxes[o][3] <= box[1] and boxes[o][0] < box[2] and box[0] < boxes[o][2]]
        facing = above if pins_up else below
        back = below if pins_up else above
        if facing:
            gap = min(o[1] - box[3] for o in facing) if pins_up else min(box[1] - o[3] for o in facing)
            check(gap >= channel_min, f"{name} faces a channel of {gap / dbu:.2f} um")
        else:
            gap = (core[3] - box[3]) if pins_up else (box[1] - core[1])
            check(gap >= channel_min, f"{name} faces {gap / dbu:.2f} um of rows to the core edge")
        if back:
            nearest = min(back, key=lambda o: o[1] - box[3] if not pins_up else box[1] - o[3])
            gap = nearest[1] - box[3] if not pins_up else box[1] - nearest[3]
            neighbour = next(o for o in names if boxes[o] == nearest)
            same = macros[neighbour]["master"] == macros[name]["master"]
            pair_gap = float(settings["pair_gap"])
            allowed = round(pair_gap * dbu) if same else round((pair_gap + float(settings["unlike_macro_gap"])) * dbu)
            relation = f"keeps {allowed / dbu:.2f} um from"
            check(gap == allowed, f"{name} {relation} its back-to-back neighbour {neighbour}")

    # Columns of the settings, west to east: outer ones flush with the core edges, inner ones a side gap away
    columns = settings["field_columns"].split()
    spans = []
    for box in sorted(boxes.values()):
        if spans and box[0] < spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], box[2])
        else:
            spans.append([box[0], box[2]])
    starts = [span[0] for span in spans]
    ends = [span[1] for span in spans]
    check(len(spans) == len(columns), f"{len(spans)} SRAM columns, {len(columns)} in the settings ({' '.join(columns)})")
    if len(spans) == len(columns):
        side_gap = float(settings["side_gap"]) * dbu
        for index, name in enumerate(columns):
            if name == "west":
                check(starts[index] == core[0], f"west column flush with the core edge ({(starts[index] - core[0]) / dbu:.3f} um)")
            elif name == "east":
                check(abs(ends[index] - core[2]) < 0.5 * dbu, f"east column flush with the core edge ({(core[2] - ends[index]) / dbu:.3f} um)")
            elif name == "east_inner" and index + 1 < len(columns):
                gap = starts[index + 1] - ends[index]
                check(gap >= side_gap, f"east_inner column {gap / dbu:.2f} um from the east column, at least {side_gap / dbu:.2f}")
            elif name == "west_inner" and index > 0:
                gap = starts[index] - ends[index - 1]
                check(gap >= side_gap, f"west_inner column {gap / dbu:.2f} um from the west column, at least {side_gap / dbu:.2f}")
            elif name != "middle":
                check(False, f"column {name} has no rule")

    # Rows of the settings, south to north, each in its orientation
    field_rows = re.findall(r"\{(\w+) (R0|MX) \{([^}]*)\}\}", settings["field_rows"])
    bottoms = sorted({b[1] for name, b in boxes.items() if sizes[macros[name]["master"]] == sizes[masters[0]]})
    check(len(field_rows) >= 1 and len(bottoms) == len(field_rows),
          f"{len(bottoms)} rows of bank-sized SRAMs, {len(field_rows)} in the settings")
    for (row, orientation, roles), bottom in zip(field_rows, bottoms):
        in_row = [name for name, b in boxes.items() if abs(b[1] - bottom) <= round(float(settings["unlike_macro_gap"]) * dbu)]
        wanted = "N" if orientation == "R0" else "FS"
        check(len(in_row) == len(roles.split()) and all(macros[n]["orient"] == wanted for n in in_row),
              f"row {row}: {len(in_row)} SRAMs in {orientation}, {len(roles.split())} in the settings")

    # Keep-outs: no cell within the halo
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component.get("x") is None:
            continue
        width, height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))
        for box in boxes.values():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside the {halo / dbu:.1f} um keep-out around the SRAMs")


def check_pins(design, settings, order_path):
    print("Pins")
    dbu = design["dbu"]
    die = design["die"]
    order = [l.strip() for l in open(order_path) if l.strip() and not l.startswith("#")]
    signal_pins = {n: p for n, p in design["pins"].items() if p.get("net") not in ("VDD", "VSS")}
    unplaced = [n for n, p in signal_pins.items() if p["status"] is None]
    check(not unplaced, f"{len(unplaced)} ports unplaced")
    missing = [n for n in order if n not in signal_pins]
    check(not missing, f"north order names {len(missing)} missing ports {missing[:3]}")
    north = [signal_pins[n] for n in order if n in signal_pins]
    check(all(p.get("y", 0) >= die[3] - dbu and p["layer"] == settings["north_layer"] for p in north),
          f"{len(north)} north pins on the north edge on {settings['north_layer']}")
    xs = [p.get("x", 0) for p in north]
    check(all(a < b for a, b in zip(xs, xs[1:])), "north pins in the order file's order, west to east")
    west_patterns = settings["west_patterns"].split()
    west = [p for n, p in signal_pins.items() if any(fnmatch.fnmatchcase(n, pat) for pat in west_patterns)]
    check(len(west) + len(north) == len(signal_pins), f"{len(signal_pins) - len(west) - len(north)} ports on neither side")
    check(all(p.get("x", 1) <= dbu and p["layer"] == settings["west_layer"] for p in west),
          f"{len(west)} west pins on the west edge on {settings['west_layer']}")
    middle = (die[1] + die[3]) / 2
    check(all(p.get("y", 0) > middle for p in west), "west pins in the upper half")


def check_layers(design, settings):
    print("Layers")
    allowed_signal = {f"Metal{i}" for i in range(1, 6)}
    for key in ("routing_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check(low in allowed_signal and high in allowed_signal, f"{key} {settings[key]} within Metal1 to Metal5")
    grid_layers = design["special_layers"]
    allowed_grid = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
    check(grid_layers and grid_layers <= allowed_grid | {"Metal4"},
          f"grid on {', '.join(sorted(grid_layers))} (Metal4 only at SRAM pins)")


def trace_driver(design, drivers, net, through, inverters=r"sg13g2_inv_"):
    """Follow a net back through buffers and inverter pairs to a register output or a port."""
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return ("PIN", pin) if not inverted else None
        master = design["components"][inst]["master"]
        if re.match(inverters, master):
            inverted = not inverted
        elif not re.match(through, master):
            return (inst, pin) if not inverted else None
        net = next((n for n, p in design["input_nets"].get(inst, {}).items() if p in ("A", "CLK")), None)
    return None


def check_chains(design, settings, chains_path):
    print("Scan chains")
    chains = []
    for line in open(chains_path):
        if line.startswith("#"):
            continue
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif words:
            chains[-1]["flops"].append(words[0])
    core_count = int(settings["chain_count_core"])
    ring_count = int(settings["chain_count_ring"])
    check(len(chains) == core_count + ring_count, f"{len(chains)} chains")
    check(sum(c["clock"] == "clk" for c in chains) == core_count, f"{core_count} chains on clk")
    check(sum(c["clock"] == "ring_clk" for c in chains) == ring_count, f"{ring_count} chain on ring_clk")
    lengths = [len(c["flops"]) for c in chains if c["clock"] == "clk"]
    check(lengths and max(lengths) - min(lengths) <= 1, f"core chain lengths {min(lengths)} to {max(lengths)}")

    # Every scan flop is in exactly one chain
    listed = [f for c in chains for f in c["flops"]]
    scan_flops = {n for n, c in design["components"].items()
                  if c["master"].startswith("sg13g2_sdf") and not n.startswith("spare_")}
    check(len(listed) == len(set(listed)), "no flop twice")
    check(set(listed) == scan_flops, f"{len(scan_flops)} scan flops, {len(set(listed))} in chains")
    plain = [n for n, c in design["components"].items() if re.match(r"sg13g2_df", c["master"])]
    check(not plain, f"{len(plain)} flops without scan")

    # Links from scan_in through every flop to scan_out
    drivers = {}
    design["input_nets"] = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
            elif pin in ("Q", "X", "Y", "GCLK", "Q_N", "L_LO", "L_HI"):
                drivers[net] = (inst, pin)
            else:
                design["input_nets"].setdefault(inst, {})[net] = pin
    scan_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out")):
                scan_nets[(inst, pin)] = net
    buffers = r"sg13g2_(buf|dlygate)"
    broken = 0
    for chain in chains:
        previous = ("PIN", f"scan_in[{chain['index']}]")
        for flop in chain["flops"] + [None]:
            key = (flop, "SCD") if flop else ("PIN", f"scan_out[{chain['index']}]")
            source = trace_driver(design, drivers, scan_nets.get(key), buffers)
            expected = previous if previous[0] == "PIN" else (previous[0], "Q")
            if source != expected:
                broken += 1
            previous = (flop, "Q")
    check(broken == 0, f"{broken} broken links in the chains")

    # One clock root for each chain
    clock_through = r"sg13g2_(buf|inv|slgcp|lgcp)"
    mixed = 0
    for chain in chains:
        roots = set()
        for flop in chain["flops"]:
            clock_net = next((n for n, p in design["input_nets"].get(flop, {}).items() if p == "CLK"), None)
            roots.add(trace_driver(design, drivers, clock_net, clock_through, inverters=r"$^"))
        if roots != {("PIN", chain["clock"])}:
            mixed += 1
    check(mixed == 0, f"{mixed} chains with flops off their own clock port")

    # Scan enable through a buffer tree
    fanout = len([c for c in design["nets"].get(design["pins"]["scan_en"]["net"], []) if c[0] != "PIN"])
    check(fanout <= 8, f"scan_en port drives {fanout} pins directly")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pinorder", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    try:
        print(f"check_floorplan: reading {args.def_path}")
        settings = read_settings(args.settings)
        design = read_def(args.def_path)
        sizes = read_lef_sizes(kit_lefs(settings))
        outline = read_outline(args.outline)
        core = check_outline(design, settings, outline, sizes)
        check_macros(design, settings, sizes, core)
        check_pins(design, settings, args.pinorder)
        check_layers(design, settings)
        check_chains(design, settings, args.chains)
    except (CheckError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_floorplan: FAIL, cannot check: {type(error).__name__}: {error}")
        return 1
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
