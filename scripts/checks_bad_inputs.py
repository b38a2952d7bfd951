#!/usr/bin/env python3
"""Design checks against broken inputs"""

import argparse
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import klayout.db as kdb

from density_gradient import DEFAULT_STEP, DEFAULT_WINDOW, read_core

# Metal1 to Metal5 and the fill datatype in the kit's layer map
METAL_LAYERS = (8, 10, 30, 50, 67)
FILL_DATATYPE = 22


def run_target(make, target, variables, log_path):
    """Run one check target with its inputs replaced, keeping the log."""
    command = shlex.split(make) + [target] + [f"{name}={value}" for name, value in variables.items()]
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in open(log_path).read().splitlines() if line.strip()]
    verdicts = [line for line in lines if re.match(r"^[\w-]+: (PASS|FAIL)", line)]
    last = verdicts[-1] if verdicts else (lines[-1] if lines else "")
    return result.returncode, last, time.time() - start


def drop_decaps(def_path, out_path, x_limit):
    """Remove every decap cell left of x_limit (DEF units), the first window column."""
    removed = 0
    with open(def_path) as source, open(out_path, "w") as target:
        for line in source:
            match = re.match(r"\s*- \S+ sg13g2_decap_\d+ .*\( (\d+) \d+ \)", line)
            if match and int(match.group(1)) < x_limit:
                removed += 1
                continue
            target.write(line)
    return removed


def drop_spare_gates(def_path, out_path):
    """Remove the spare gates, keeping the spare flops."""
    removed = 0
    with open(def_path) as source, open(out_path, "w") as target:
        for line in source:
            if re.match(r"\s*- spare_\S*gate\S* ", line):
                removed += 1
                continue
            target.write(line)
    return removed


def shorten_chain(chains_path, out_path):
    """Drop the last flop of chain 3 from the list, keeping its stated length."""
    lines = open(chains_path).read().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
    end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith("chain ")), len(lines))
    del lines[end - 1]
    open(out_path, "w").write("\n".join(lines) + "\n")


def unreset_module(rtl_files, out_dir, module):
    """Copy the RTL with the asynchronous resets of one module taken out."""
    os.makedirs(out_dir, exist_ok=True)
    copies = []
    changed = 0
    for path in rtl_files:
        text = open(path).read()
        if os.path.basename(path) == f"{module}.sv":
            text, changed = re.subn(r"if \(!rst_n\)", "if (1'b0)", text)
        copy = os.path.join(out_dir, os.path.basename(path))
        open(copy, "w").write(text)
        copies.append(copy)
    return copies, changed


def invert_count_gate(netlist_path, out_path, register):
    """Swap the XOR nearest to a register's data pin for an XNOR, or the reverse."""
    text = open(netlist_path).read()
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
    driver = {}
    pins = {}
    for match in instance.finditer(text):
        name = match.group(2)
        pins[name] = (match.group(1), dict(connection.findall(match.group(3))), match.span())
        for pin, net in pins[name][1].items():
            if pin in ("X", "Y"):
                driver[net] = name

    # Walk back from the data pin, nearest gates first
    flop = next(name for name in pins if name.startswith("\\" + register + "$"))
    queue = [pins[flop][1]["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        gate = driver.get(net)
        if gate is None or gate in seen:
            continue
        seen.add(gate)
        cell, connections, span = pins[gate]
        if cell in ("sg13g2_xor2_1", "sg13g2_xnor2_1"):
            old = text[span[0]:span[1]]
            if cell == "sg13g2_xor2_1":
                new = old.replace("sg13g2_xor2_1", "sg13g2_xnor2_1", 1).replace(".X(", ".Y(", 1)
            else:
                new = old.replace("sg13g2_xnor2_1", "sg13g2_xor2_1", 1).replace(".Y(", ".X(", 1)
            open(out_path, "w").write(text[:span[0]] + new + text[span[1]:])
            return f"{cell} {gate.strip()} swapped for its complement"
        queue.extend(net for pin, net in connections.items() if pin not in ("X", "Y"))
    return None


def add_metal_block(gds_path, out_path, layer, datatype, centre):
    """Add a solid 100 um square of metal centred on a point of the GDS's top cell."""
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    index = layout.layer(layer, datatype)
    x, y = centre
    top.shapes(index).insert(kdb.DBox(x - 50, y - 50, x + 50, y + 50))
    layout.write(out_path)


def holds_window(low, high, origin, step):
    """Tell whether a window of the density grid fits between low and high (um)."""
    start = origin + math.ceil((low - origin) / step - 1e-6) * step
    return start + DEFAULT_WINDOW <= high + 1e-6


def facing_boxes(layout):
    """Give the free box between every two SRAMs that face each other, as channels (one above the other) and gaps."""
    top = layout.top_cells()[0]
    macros = [instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")]
    channels = []
    gaps = []
    for first in macros:
        for second in macros:
            if first.top <= second.bottom:
                sides = (max(first.left, second.left), first.top, min(first.right, second.right), second.bottom)
                found = channels
            elif first.right <= second.left:
                sides = (first.right, max(first.bottom, second.bottom), second.left, min(first.top, second.top))
                found = gaps
            else:
                continue
            left, bottom, right, top = sides
            if right <= left or top <= bottom:
                continue
            box = kdb.DBox(left, bottom, right, top)
            if not any(box.overlaps(macro) for macro in macros):
                found.append(box)
    return channels, gaps


def find_channel(layout, core, step):
    """Find the free box between two facing SRAMs that holds a window of the density grid.

    Channels between SRAM rows come first, then gaps between columns, the narrowest first."""
    channels, gaps = facing_boxes(layout)
    channels = [box for box in channels if holds_window(box.left, box.right, core[0], step)
                and holds_window(box.bottom, box.top, core[1], step)]
    gaps = [box for box in gaps if holds_window(box.left, box.right, core[0], step)
            and holds_window(box.bottom, box.top, core[1], step)]
    channels.sort(key=lambda box: (box.height(), box.bottom, box.left))
    gaps.sort(key=lambda box: (box.width(), box.bottom, box.left))
    return (channels + gaps)[0] if channels or gaps else None


def find_column_gap(layout):
    """Find the narrowest gap between two SRAM columns that is at least a window wide, whether on the grid or not.

    Gives the boxes between the facing SRAMs along the whole gap."""
    _, gaps = facing_boxes(layout)
    gaps = [box for box in gaps if box.width() >= DEFAULT_WINDOW - 1e-6]
    if not gaps:
        return []
    narrowest = min(gaps, key=lambda box: (box.width(), box.left))
    return sorted((box for box in gaps if box.left == narrowest.left and box.right == narrowest.right),
                  key=lambda box: box.bottom)


def clear_fill(gds_path, out_path, boxes):
    """Remove every Metal1 to Metal5 fill shape that reaches into the boxes of the GDS's top cell."""
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    removed = 0
    for box in boxes:
        search = kdb.DBox(box).to_itype(layout.dbu)
        for layer in METAL_LAYERS:
            index = layout.find_layer(layer, FILL_DATATYPE)
            if index is None:
                continue
            shapes = top.shapes(index)
            doomed = list(shapes.each_overlapping(search))
            for shape in doomed:
                shapes.erase(shape)
            removed += len(doomed)
    layout.write(out_path)
    return removed


def write_offset_case(work, broken):
    """Write a small layout whose only density step over the limit lies where the grid meets a column gap off its edge.

    Two SRAM outlines leave a 140 um gap whose west edge lies 10 um short of a grid column. Every metal layer has
    42% density below y = 200 um and 18% above, a step of 24 points. The broken copy makes the 10 um strip on the
    gap's west edge solid Metal3 from y = 100 to 200 um and clears it from 200 to 300 um, which only the windows
    on the gap's own grid see. Gives the GDS and the DEF."""
    rows = 106
    width = 600.0
    height = rows * 3.78
    gap = (210.0, 350.0)
    def_path = os.path.join(work, "offset_case.def")
    with open(def_path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN offset_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {round(width * 1000)} {round(height * 1000)} ) ;\n")
        for row in range(rows):
            handle.write(f"ROW ROW_{row} CoreSite 0 {row * 3780} N DO {round(width / 0.48)} BY 1 STEP 480 0 ;\n")
        handle.write("END DESIGN\n")

    # Two SRAM outlines over the full height, west and east of the gap
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("offset_case")
    for name, left, right in (("RM_IHPSG13_case_west", 0.0, gap[0]), ("RM_IHPSG13_case_east", gap[1], width)):
        macro = layout.create_cell(name)
        macro.shapes(layout.layer(189, 0)).insert(kdb.DBox(0, 0, right - left, height))
        top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(left, 0)))

    # Horizontal wires at a 5 um pitch in the gap, 2.1 um wide below y = 200 um and 0.9 um wide above
    for layer in METAL_LAYERS:
        shapes = top.shapes(layout.layer(layer, 0))
        for row in range(int(height // 5)):
            wire = 2.1 if row * 5 < 200 else 0.9
            if row * 5 + wire <= height:
                shapes.insert(kdb.DBox(gap[0], row * 5, gap[1], row * 5 + wire))

    # Make the strip west of the first grid column solid, then clear it one window further north
    if broken:
        metal = kdb.Region(top.begin_shapes_rec(layout.layer(30, 0)))
        strip = kdb.DBox(gap[0], 100, gap[0] + 10, 200).to_itype(layout.dbu)
        cleared = kdb.DBox(gap[0], 200, gap[0] + 10, 300).to_itype(layout.dbu)
        metal = (metal - kdb.Region(cleared)) + kdb.Region(strip)
        top.shapes(layout.layer(30, 0)).clear()
        top.shapes(layout.layer(30, 0)).insert(metal.merged())
    gds_path = os.path.join(work, f"offset_case{'_broken' if broken else ''}.gds")
    layout.write(gds_path)
    return gds_path, def_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", required=True, help="make command that knows the check targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, space-separated")
    parser.add_argument("--netlist", required=True, help="netlist of the final DEF")
    parser.add_argument("--density-step", type=float, default=DEFAULT_STEP, help="um between density windows")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    missing = os.path.join(args.work, "missing")
    cases = []

    # Scan: a chain list one flop short, and no chain list
    short = os.path.join(args.work, "short_chain.txt")
    if os.path.exists(args.chains):
        shorten_chain(args.chains, short)
        cases.append(("check-scan", "a chain list one flop short on chain 3",
                      {"CHECKS_CHAINS": short, "CHECKS_DIR": os.path.join(args.work, "scan")}))
    cases.append(("check-scan", "no chain list",
                  {"CHECKS_CHAINS": missing, "CHECKS_DIR": os.path.join(args.work, "scan")}))

    # Unknown outputs: event_manager without its resets
    rtl_files = args.rtl.split()
    copies, changed = unreset_module(rtl_files, os.path.join(args.work, "rtl_no_reset"), "event_manager")
    if changed:
        cases.append(("check-xprop", f"event_manager without its {changed} resets",
                      {"CHECKS_RTL": " ".join(copies), "CHECKS_DIR": os.path.join(args.work, "xprop")}))
    else:
        print("  FAIL  no reset found in event_manager to take out")
        cases.append(("none", "event_manager without resets could not be built", {}))

    # Density: a solid Metal3 square in the middle of the logic band, the fill taken out of one channel and of one
    # column gap, and no GDS
    density = {"CHECKS_DENSITY_STEP": f"{args.density_step:g}", "CHECKS_DIR": os.path.join(args.work, "density")}
    if os.path.exists(args.gds):
        dense = os.path.join(args.work, "metal_block.gds")
        layout = kdb.Layout()
        layout.read(args.gds)

        # Put the square midway between the highest SRAM and the north core edge
        top = layout.top_cells()[0]
        outline = kdb.DBox(*read_core(args.def_path)) if os.path.exists(args.def_path) else top.dbbox()
        tops = [instance.dbbox().top for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")]
        band = max(tops + [outline.bottom])
        centre = (outline.center().x, (band + outline.top) / 2)
        print(f"  writing {dense} with a 100 um Metal3 square centred at ({centre[0]:.2f}, {centre[1]:.2f}) um")
        add_metal_block(args.gds, dense, 30, 0, centre)
        cases.append(("check-density", "a solid 100 um Metal3 square", dict(density, CHECKS_GDS=dense)))

        # Clear the fill between two SRAMs where the grid holds a window
        channel = find_channel(layout, read_core(args.def_path), args.density_step) \
            if os.path.exists(args.def_path) else None
        if channel:
            unfilled = os.path.join(args.work, "channel_without_fill.gds")
            removed = clear_fill(args.gds, unfilled, [channel])
            print(f"  writing {unfilled} without the {removed} fill shapes between two SRAMs in "
                  f"({channel.left:.2f}, {channel.bottom:.2f}) to ({channel.right:.2f}, {channel.top:.2f}) um")
            cases.append(("check-density", f"no fill in the {channel.width():.0f} x {channel.height():.0f} um gap "
                                            f"between two SRAMs at ({channel.left:.0f}, {channel.bottom:.0f})",
                          dict(density, CHECKS_GDS=unfilled)))
        else:
            print(f"  FAIL  no gap between two SRAMs that holds a density window found with {args.def_path}")
            cases.append(("none", "the GDS without the fill of an SRAM gap could not be built", {}))

        # Clear the fill of the narrowest column gap along its whole length
        column = find_column_gap(layout)
        if column:
            unfilled = os.path.join(args.work, "column_gap_without_fill.gds")
            removed = clear_fill(args.gds, unfilled, column)
            print(f"  writing {unfilled} without the {removed} fill shapes of the column gap at x {column[0].left:.2f} "
                  f"to {column[0].right:.2f} um, in {len(column)} boxes from y {column[0].bottom:.2f} "
                  f"to {column[-1].top:.2f} um")
            cases.append(("check-density", f"no fill in the {column[0].width():.2f} um column gap at "
                                            f"x {column[0].left:.0f}", dict(density, CHECKS_GDS=unfilled)))
        else:
            print("  FAIL  no gap between two SRAM columns at least a density window wide found")
            cases.append(("none", "the GDS without the fill of a column gap could not be built", {}))
    cases.append(("check-density", "no GDS", dict(density, CHECKS_GDS=missing)))

    # Density: a step that only a column gap's own windows see, on a small layout that passes unbroken
    controls = []
    offset_gds, offset_def = write_offset_case(args.work, False)
    broken_gds, _ = write_offset_case(args.work, True)
    print(f"  writing {offset_gds} and {broken_gds}, a 140 um column gap 10 um off the grid")
    offset = dict(density, CHECKS_DEF=offset_def, CHECKS_DIR=os.path.join(args.work, "density_offset"))
    controls.append(("check-density", "the small column gap layout unbroken", dict(offset, CHECKS_GDS=offset_gds)))
    cases.append(("check-density", "a step in the small column gap off the grid",
                  dict(offset, CHECKS_GDS=broken_gds)))

    # Decap: none in the first window column
    no_decap = os.path.join(args.work, "no_decap_west.def")
    if os.path.exists(args.def_path):
        first_row = next(line for line in open(args.def_path) if line.startswith("ROW "))
        row_words = first_row.split()
        units = next(int(line.split()[3]) for line in open(args.def_path) if line.startswith("UNITS "))
        removed = drop_decaps(args.def_path, no_decap, int(row_words[3]) + 100 * units)
        cases.append(("check-decap", f"the {removed} decaps of the west window column removed",
                      {"CHECKS_DEF": no_decap}))

        # Spares: gates removed
        no_gates = os.path.join(args.work, "no_spare_gates.def")
        removed = drop_spare_gates(args.def_path, no_gates)
        cases.append(("check-spares", f"the {removed} spare gates removed", {"CHECKS_DEF": no_gates}))
    cases.append(("check-decap", "no DEF", {"CHECKS_DEF": missing}))

    # Clocks: constraints without ring_clk
    sdc = os.path.join(args.work, "no_ring_clock.sdc")
    if os.path.exists(args.sdc):
        text = open(args.sdc).read()
        text = "\n".join(line for line in text.splitlines() if "ring_clk" not in line and "$ring" not in line) + "\n"
        open(sdc, "w").write(text)
        shutil.copy(args.sdc, os.path.join(args.work, "original.sdc"))
        cases.append(("check-clocks", "constraints without ring_clk",
                      {"CHECKS_SDC": sdc, "CHECKS_DIR": os.path.join(args.work, "clocks")}))
    cases.append(("check-clocks", "no parasitics file",
                  {"CHECKS_SPEF": missing, "CHECKS_DIR": os.path.join(args.work, "clocks")}))

    cases.append(("worst-paths", "no parasitics folder",
                  {"PATHS_SPEF_DIR": missing, "CHECKS_DIR": os.path.join(args.work, "paths")}))

    # Equivalence: one gate inverted before a count register of the median unit
    for register in ("last_count[1]", "pair_count[1][3]"):
        name = re.sub(r"\W+", "_", register).strip("_")
        inverted = os.path.join(args.work, f"{name}_gate.v")
        changed = None
        if os.path.exists(args.netlist):
            changed = invert_count_gate(args.netlist, inverted, "u_partner_rx.u_median_unit." + register)
        if changed:
            print(f"  writing {inverted} with {changed}")
            cases.append(("check-equivalence", f"one XOR gate of {register} inverted",
                          {"CHECKS_NETLIST": inverted, "CHECKS_DIR": os.path.join(args.work, f"equivalence_{name}")}))
        else:
            print(f"  FAIL  no netlist with an XOR gate before {register} could be written from {args.netlist}")
            cases.append(("none", f"the netlist for {register} could not be built", {}))

    # Run the unbroken layouts first; each must pass, or a failing case proves nothing
    passed = True
    for target, title, variables in controls:
        name = re.sub(r"\W+", "_", title).strip("_")
        log_path = os.path.join(args.work, f"{target}_{name}.log")
        print(f"  running {target} with {title}")
        code, last, seconds = run_target(args.make, target, variables, log_path)
        state = "ok" if code == 0 else "FAIL"
        passed &= code == 0
        print(f"  {state:5} {target} with {title}: exit {code} after {seconds:.0f} s, '{last}'")

    # Run every case; each must fail
    for target, title, variables in cases:
        if target == "none":
            passed = False
            continue
        name = re.sub(r"\W+", "_", title).strip("_")
        log_path = os.path.join(args.work, f"{target}_{name}.log")
        print(f"  running {target} with {title}")
        code, last, seconds = run_target(args.make, target, variables, log_path)
        state = "ok" if code != 0 else "FAIL"
        passed &= code != 0
        print(f"  {state:5} {target} with {title}: exit {code} after {seconds:.0f} s, '{last}'")
    print("checks_bad_inputs: " + ("PASS, every unbroken layout passed and every broken input failed" if passed
                                   else "FAIL, an unbroken layout failed or a broken input passed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
