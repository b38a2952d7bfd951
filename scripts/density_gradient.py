#!/usr/bin/env python3
"""Metal density gradient between neighbouring windows"""

# Strong changes of metal density from one area to the next give dishing and
# erosion in polishing ("Entwicklung einer Methode zur Untersuchung der
# Zusammenhänge zwischen kritischen Designgrößen und Ausfällen bei der Produktion
# digitaler Logikchips", section 2.4.1, Metalldichten). Memory areas are masked
# out of the window grid, as in section 3.3.5 of the same document, because the
# SRAMs' own metal is fixed by their layout and not by the block's fill.

import argparse
import os
import re
import sys
import time

import klayout.db as kdb

from def_reader import CheckError, read_def


def read_layer_numbers(path, names, purposes):
    """Find GDS layer and datatype of each metal in the kit's layer map."""
    if not os.path.exists(path):
        raise CheckError(f"missing layer map {path}")
    numbers = {name: set() for name in names}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0] not in numbers:
            continue
        kinds = words[1].split(",")
        if any(kind in purposes for kind in kinds):
            numbers[words[0]].add((int(words[2]), int(words[3])))
    for name, pairs in numbers.items():
        if not pairs:
            raise CheckError(f"layer map {path} has no {name}")
    return numbers


def read_core(def_path):
    """Take the core as the box around the DEF's rows."""
    design = read_def(def_path)
    if not design["rows"]:
        raise CheckError(f"DEF {def_path} has no rows")
    dbu = design["dbu"]
    row_height = 3.78
    x0 = min(row["x"] for row in design["rows"]) / dbu
    y0 = min(row["y"] for row in design["rows"]) / dbu
    x1 = max(row["x"] + row["count"] * row["step"] for row in design["rows"]) / dbu
    y1 = max(row["y"] for row in design["rows"]) / dbu + row_height
    return x0, y0, x1, y1


class WindowAreas(kdb.TileOutputReceiver):
    """Collect one number for each tile."""

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def measure(layout, top, layers, core, window, threads):
    """Measure each layer's metal area in every window with tiled processing."""
    x0, y0, x1, y1 = core
    columns = int((x1 - x0) // window + (1 if (x1 - x0) % window > 1e-6 else 0))
    rows = int((y1 - y0) // window + (1 if (y1 - y0) % window > 1e-6 else 0))
    processor = kdb.TilingProcessor()
    processor.tile_size(window, window)
    processor.tile_origin(x0, y0)
    processor.tiles(columns, rows)
    processor.threads = threads
    processor.dbu = layout.dbu
    core_box = kdb.Box(int(round(x0 / layout.dbu)), int(round(y0 / layout.dbu)),
                       int(round(x1 / layout.dbu)), int(round(y1 / layout.dbu)))
    core_region = kdb.Region(core_box)
    processor.var("core", core_region)

    # Inputs and one output for each layer, and one for the window area
    receivers = {"window": WindowAreas()}
    processor.output("window", receivers["window"])
    script = ["_output(window, (_tile & core).area);"]
    for name, pairs in layers.items():
        inputs = []
        for layer, datatype in sorted(pairs):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            variable = f"{name}_{layer}_{datatype}"
            processor.input(variable, layout, top.cell_index(), index)
            inputs.append(variable)
        receivers[name] = WindowAreas()
        processor.output(name, receivers[name])
        if inputs:
            joined = " + ".join(inputs)
            script.append(f"_output({name}, (({joined}) & _tile & core).area);")
        else:
            script.append(f"_output({name}, 0);")
    processor.queue("\n".join(script))
    processor.execute("metal density")
    del core_region
    return columns, rows, receivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final filled GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the core")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--purposes", default="NET,FILL", help="map purposes that count as metal")
    parser.add_argument("--macro-pattern", default=r"^RM_IHPSG13_", help="cells whose windows are left out")
    parser.add_argument("--window", type=float, default=100.0, help="um")
    parser.add_argument("--limit", type=float, default=25.0, help="largest difference in points")
    parser.add_argument("--least-window", type=float, default=0.2, help="edge windows below this share are left out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="CSV of every window")
    args = parser.parse_args()
    start = time.time()
    try:
        names = args.layers.split()
        layers = read_layer_numbers(args.layer_map, names, args.purposes.split(","))
        print("density_gradient: layers " + ", ".join(
            f"{name} {'+'.join(f'{l}/{d}' for l, d in sorted(pairs))}" for name, pairs in layers.items()))
        if not os.path.exists(args.gds):
            raise CheckError(f"missing GDS {args.gds}")
        core = read_core(args.def_path)
        print(f"  core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um")
        print(f"  reading {args.gds}")
        layout = kdb.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"GDS has {len(tops)} top cells")
        top = tops[0]
        for name, pairs in layers.items():
            if all(layout.find_layer(layer, datatype) is None for layer, datatype in pairs):
                raise CheckError(f"GDS has no shapes on {name}")

        # Find SRAM outlines
        pattern = re.compile(args.macro_pattern)
        macros = []
        for instance in top.each_inst():
            if pattern.search(instance.cell.name):
                macros.append(instance.dbbox())
        print(f"  {len(macros)} SRAMs masked")

        # Measure every window
        columns, rows, receivers = measure(layout, top, layers, core, args.window, args.threads)
        print(f"  {columns} x {rows} windows of {args.window:.0f} um measured in {time.time() - start:.0f} s")
        full = (args.window / layout.dbu) ** 2
        windows = {}
        masked = 0
        slivers = 0
        for (ix, iy), area in receivers["window"].values.items():
            box = kdb.DBox(core[0] + ix * args.window, core[1] + iy * args.window,
                           min(core[0] + (ix + 1) * args.window, core[2]),
                           min(core[1] + (iy + 1) * args.window, core[3]))
            if any(box.overlaps(macro) for macro in macros):
                masked += 1
                continue
            if area < args.least_window * full:
                slivers += 1
                continue
            windows[(ix, iy)] = (box, area)
        if len(windows) + masked + slivers != columns * rows:
            raise CheckError(f"{columns * rows - len(receivers['window'].values)} windows gave no result")
        print(f"  {len(windows)} windows judged, {masked} on SRAMs left out, {slivers} edge slivers left out")
        if not windows:
            raise CheckError("no window to judge")
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print(f"density_gradient: FAIL, cannot measure: {type(error).__name__}: {error}")
        return 1

    # Compare 4-neighbours on each layer
    failed = False
    report_rows = []
    print(f"  {'layer':8} {'min %':>6} {'mean %':>7} {'max %':>6} {'worst step':>11} {'pairs over':>11}  worst pair")
    for name in names:
        values = receivers[name].values
        density = {}
        for key, (box, area) in windows.items():
            if key not in values:
                print(f"density_gradient: FAIL, window {key} has no {name} result")
                return 1
            density[key] = 100.0 * values[key] / area
            report_rows.append((name, key, box, density[key]))
        worst = (0.0, None, None)
        over = 0
        for (ix, iy), value in density.items():
            for neighbour in ((ix + 1, iy), (ix, iy + 1)):
                if neighbour not in density:
                    continue
                step = abs(value - density[neighbour])
                over += step > args.limit
                if step > worst[0]:
                    worst = (step, (ix, iy), neighbour)
        failed |= over > 0
        state = "ok" if over == 0 else "FAIL"
        pair = ""
        if worst[1] is not None:
            first = windows[worst[1]][0]
            second = windows[worst[2]][0]
            pair = (f"({first.left:.0f}, {first.bottom:.0f}) {density[worst[1]]:.1f}% against "
                    f"({second.left:.0f}, {second.bottom:.0f}) {density[worst[2]]:.1f}%")
        values_list = list(density.values())
        print(f"  {name:8} {min(values_list):6.1f} {sum(values_list) / len(values_list):7.1f} {max(values_list):6.1f} "
              f"{worst[0]:11.1f} {over:11d}  {pair} {state}")

    # Write every window
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("layer,x_um,y_um,width_um,height_um,density_pct\n")
            for name, key, box, value in report_rows:
                handle.write(f"{name},{box.left:.2f},{box.bottom:.2f},{box.width():.2f},{box.height():.2f},{value:.2f}\n")
        print(f"  windows written to {args.report}")
    print(f"  limit {args.limit:.0f} points between 4-neighbours, {time.time() - start:.0f} s in all")
    print("density_gradient: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
