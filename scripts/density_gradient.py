#!/usr/bin/env python3
"""Metal density gradient between neighbouring windows"""

# Strong changes of metal density from one area to the next give dishing and
# erosion in polishing ("Entwicklung einer Methode zur Untersuchung der
# Zusammenhänge zwischen kritischen Designgrößen und Ausfällen bei der Produktion
# digitaler Logikchips", section 2.4.1, Metalldichten). Memory areas are masked
# out of the window grid, as in section 3.3.5 of the same document, because the
# SRAMs' own metal is fixed by their layout and not by the block's fill.
#
# On a step finer than the window, only whole windows are judged, wholly inside
# the core and outside every SRAM. A column gap or channel between two SRAMs
# that holds a window gets windows of its own at every step across and along it
# from its west or south edge, since the grid meets it at an offset of its own;
# a gap between an SRAM and the core edge gets them only where the grid misses
# it. Free space that no judged window covers is listed as not judged. A step
# equal to the window keeps the plain grid, whose last windows the core edge
# clips.

import argparse
import os
import re
import sys
import time

import klayout.db as kdb

from def_reader import CheckError, read_def

DEFAULT_WINDOW = 100.0
DEFAULT_STEP = 20.0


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


class TileAreas(kdb.TileOutputReceiver):
    """Collect one number for each tile."""

    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def measure(layout, top, layers, core, step, origin, columns, rows, threads):
    """Measure each layer's metal area in every tile of a fine grid that starts at origin."""
    processor = kdb.TilingProcessor()
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.tile_origin(origin[0] * layout.dbu, origin[1] * layout.dbu)
    processor.tiles(columns, rows)
    processor.threads = threads
    processor.dbu = layout.dbu
    core_region = kdb.Region(core)
    processor.var("core", core_region)

    # Inputs and one output for each layer, and one for the tile's core area
    receivers = {"core_area": TileAreas()}
    processor.output("core_area", receivers["core_area"])
    script = ["_output(core_area, (_tile & core).area);"]
    for name, pairs in layers.items():
        inputs = []
        for layer, datatype in sorted(pairs):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            variable = f"{name}_{layer}_{datatype}"
            processor.input(variable, layout, top.cell_index(), index)
            inputs.append(variable)
        receivers[name] = TileAreas()
        processor.output(name, receivers[name])
        if inputs:
            joined = " + ".join(inputs)
            script.append(f"_output({name}, (({joined}) & _tile & core).area);")
        else:
            script.append(f"_output({name}, 0);")
    processor.queue("\n".join(script))
    processor.execute("metal density")
    del core_region
    return receivers


def window_sums(values, columns, rows, span, name):
    """Sum the tiles of the window that starts at every tile, by prefix sums."""
    prefix = [[0] * (rows + 1) for _ in range(columns + 1)]
    for ix in range(columns):
        for iy in range(rows):
            if (ix, iy) not in values:
                raise CheckError(f"tile ({ix}, {iy}) gave no {name} result")
            prefix[ix + 1][iy + 1] = values[(ix, iy)] + prefix[ix][iy + 1] + prefix[ix + 1][iy] - prefix[ix][iy]
    sums = {}
    for ix in range(columns):
        for iy in range(rows):
            jx = min(ix + span, columns)
            jy = min(iy + span, rows)
            sums[(ix, iy)] = prefix[jx][jy] - prefix[ix][jy] - prefix[jx][iy] + prefix[ix][iy]
    return sums


def describe(box, core, macros, dbu):
    """Give a box's place, size and neighbours in um."""
    edges = [side for side, touching in (("west", box.left == core.left), ("east", box.right == core.right),
                                         ("south", box.bottom == core.bottom), ("north", box.top == core.top))
             if touching]
    count = sum(1 for macro in macros if box.touches(macro) and not box.overlaps(macro))
    parts = [f"{count} SRAM{'s' if count != 1 else ''}"] if count else []
    parts += [f"the {side} core edge" for side in edges]
    if not parts:
        beside = "between other gaps"
    elif len(parts) == 1:
        beside = f"next to {parts[0]}"
    else:
        beside = f"next to {', '.join(parts[:-1])} and {parts[-1]}"
    return (f"x {box.left * dbu:.2f} to {box.right * dbu:.2f}, y {box.bottom * dbu:.2f} to {box.top * dbu:.2f} um, "
            f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, {beside}")


def describe_pair(pair, windows, density, dbu):
    """Give the places and densities of two windows."""
    _, first, second = pair
    first_box = windows[first][0]
    second_box = windows[second][0]
    return (f"({first_box.left * dbu:.0f}, {first_box.bottom * dbu:.0f}) {density[first]:.1f}% against "
            f"({second_box.left * dbu:.0f}, {second_box.bottom * dbu:.0f}) {density[second]:.1f}%")


def rectangles(region):
    """Split a region into rectangles, keeping long strips whole where it can."""
    boxes = []
    for polygon in region.each_merged():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        pieces = [[piece.bbox() for piece in polygon.decompose_trapezoids(mode)]
                  for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids)]
        boxes.extend(min(pieces, key=len))
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def find_unjudged(core, macros, judged, window, step):
    """Split the free space that no judged window covers into narrow gaps, room off the grid and edge strips."""
    free = kdb.Region(core) - kdb.Region(macros)
    covered = kdb.Region(judged)
    covered.merge()

    # Room for a whole window anywhere, on the grid or not
    corners = kdb.Region(kdb.Box(core.left, core.bottom, core.right - window, core.top - window))
    for macro in macros:
        corners -= kdb.Region(kdb.Box(macro.left - window, macro.bottom - window, macro.right, macro.top))
    room = corners.minkowski_sum(kdb.Box(0, 0, window, window)) & free

    narrow = (free - room) - covered
    rest = free - covered - narrow
    missed = rest.sized(-(step // 2)).sized(step // 2) & rest
    strips = rest - missed
    return narrow, missed, strips


def transpose(box):
    """Swap a box's x and y."""
    return kdb.Box(box.bottom, box.left, box.top, box.right)


def find_gaps(core, macros, window, step):
    """Find the gaps east of an SRAM that hold a window, between two SRAMs or, where the grid misses them, between an
    SRAM and the core edge.

    Each gap is given by its west edge, the free length of the window-wide strip on that edge, and its width."""
    gaps = {}
    for macro in macros:
        edge = macro.right
        first = core.left + -(-(edge - core.left) // step) * step

        # Split the SRAM's east side where other SRAMs start or end
        cuts = sorted({macro.bottom, macro.top} | {y for other in macros for y in (other.bottom, other.top)
                                                   if macro.bottom < y < macro.top})
        for low, high in zip(cuts, cuts[1:]):
            facing = [other.left for other in macros if other.left >= edge and other.bottom < high and other.top > low]
            wall = min(facing + [core.right])
            if wall - edge < window or (not facing and first + window <= wall):
                continue

            # Follow the strip on the edge north and south to the next SRAM or the core edge
            blocking = [other for other in macros if other.left < edge + window and other.right > edge]
            start = max([other.top for other in blocking if other.top <= low] + [core.bottom])
            end = min([other.bottom for other in blocking if other.bottom >= high] + [core.top])
            key = (edge, start, end)
            gaps[key] = min(gaps.get(key, wall - edge), wall - edge)
    return gaps


def gap_grids(core, macros, window, step):
    """Lay a grid of the step on each gap from its west and south corner, a window wider than the gap on every side.

    Gives each gap's box, the side it was found on, and its grid as an origin with a count of columns and rows."""
    grids = []
    for flip in (False, True):
        turn = transpose if flip else (lambda box: box)
        for (edge, start, end), width in sorted(find_gaps(turn(core), [turn(macro) for macro in macros],
                                                          window, step).items()):
            box = turn(kdb.Box(edge, start, edge + width, end))
            origin = (box.left - window, box.bottom - window)
            columns = -(-(box.width() + 2 * window) // step)
            rows = -(-(box.height() + 2 * window) // step)
            grids.append((box, "south" if flip else "west", origin, columns, rows))
    return grids


def gap_windows(box, origin, step, window, sums, full, macros):
    """Take the whole free windows of a gap's grid that lie in the gap, and those a window away from them.

    Gives the windows in the gap and the windows beside them, each by its origin with its box and its tile index."""
    def free(ix, iy):
        key = (ix, iy)
        if key not in sums["core_area"] or sums["core_area"][key] < full:
            return None
        corner = (origin[0] + ix * step, origin[1] + iy * step)
        other = kdb.Box(corner[0], corner[1], corner[0] + window, corner[1] + window)
        if any(other.overlaps(macro) for macro in macros):
            return None
        return corner, other

    span = window // step
    inside = {}
    beside = {}
    first_x = (box.left - origin[0]) // step
    first_y = (box.bottom - origin[1]) // step
    for ix in range(first_x, first_x + (box.width() - window) // step + 1):
        for iy in range(first_y, first_y + (box.height() - window) // step + 1):
            found = free(ix, iy)
            if found is None:
                continue
            inside[found[0]] = (found[1], (ix, iy))
            for jx, jy in ((ix - span, iy), (ix + span, iy), (ix, iy - span), (ix, iy + span)):
                other = free(jx, jy)
                if other is not None:
                    beside[other[0]] = (other[1], (jx, jy))
    for key in inside:
        beside.pop(key, None)
    return inside, beside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final filled GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the core")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--purposes", default="NET,FILL", help="map purposes that count as metal")
    parser.add_argument("--macro-pattern", default=r"^RM_IHPSG13_", help="cells that no window may touch")
    parser.add_argument("--window", type=float, default=DEFAULT_WINDOW, help="um")
    parser.add_argument("--step", type=float, default=DEFAULT_STEP,
                        help="um between window origins, a whole fraction of the window")
    parser.add_argument("--limit", type=float, default=25.0, help="largest difference in points")
    parser.add_argument("--least-window", type=float, default=0.2, help="edge windows below this share are left out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list-over", type=int, default=10, help="pairs over the limit listed for each layer")
    parser.add_argument("--report", help="CSV of every window")
    args = parser.parse_args()
    start = time.time()
    try:
        names = args.layers.split()
        layers = read_layer_numbers(args.layer_map, names, args.purposes.split(","))
        print("density_gradient: layers " + ", ".join(
            f"{name} {'+'.join(f'{l}/{d}' for l, d in sorted(pairs))}" for name, pairs in layers.items()))
        span = round(args.window / args.step)
        if args.step <= 0 or span < 1 or abs(span * args.step - args.window) > 1e-6:
            raise CheckError(f"step {args.step} um is no whole fraction of the {args.window} um window")
        if not os.path.exists(args.gds):
            raise CheckError(f"missing GDS {args.gds}")
        core_um = read_core(args.def_path)
        print(f"  core ({core_um[0]:.2f}, {core_um[1]:.2f}) to ({core_um[2]:.2f}, {core_um[3]:.2f}) um")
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

        # Convert sizes to database units
        dbu = layout.dbu
        core = kdb.Box(*(int(round(value / dbu)) for value in core_um))
        if core.empty() or core.width() <= 0 or core.height() <= 0:
            raise CheckError(f"empty core {core_um}")
        step = int(round(args.step / dbu))
        window = step * span
        columns = -(-core.width() // step)
        rows = -(-core.height() // step)

        # Find SRAM outlines
        pattern = re.compile(args.macro_pattern)
        macros = [instance.bbox() for instance in top.each_inst() if pattern.search(instance.cell.name)]
        print(f"  {len(macros)} SRAMs masked")

        # Measure every tile and sum the tiles of each window
        print(f"  measuring {columns} x {rows} tiles of {args.step:g} um on {args.threads} threads")
        receivers = measure(layout, top, layers, core, step, (core.left, core.bottom), columns, rows, args.threads)
        sums = {name: window_sums(receiver.values, columns, rows, span, name) for name, receiver in receivers.items()}
        print(f"  {columns * rows} windows of {args.window:g} um, one at every {args.step:g} um step, "
              f"measured in {time.time() - start:.0f} s")

        # Keep grid windows outside the SRAMs, whole ones only on a fine step
        full = window * window
        windows = {}
        metal = {name: {} for name in names}
        masked = 0
        slivers = 0
        for (ix, iy), area in sums["core_area"].items():
            origin = (core.left + ix * step, core.bottom + iy * step)
            box = kdb.Box(origin[0], origin[1], min(origin[0] + window, core.right), min(origin[1] + window, core.top))
            if any(box.overlaps(macro) for macro in macros):
                masked += 1
                continue
            if area < args.least_window * full or (span > 1 and area < full):
                slivers += 1
                continue
            windows[origin] = (box, area)
            for name in names:
                metal[name][origin] = sums[name][(ix, iy)]

        # Add each gap's own windows at every step across and along it, and the windows a window away from them
        found = []
        on_gaps = {}
        beside = {}
        if span > 1:
            grids = gap_grids(core, macros, window, step)
            print(f"  measuring the own grids of {len(grids)} gap{'s' * (len(grids) != 1)} beside SRAMs")
            for box, side, origin, grid_columns, grid_rows in grids:
                gap_receivers = measure(layout, top, layers, core, step, origin, grid_columns, grid_rows, args.threads)
                gap_sums = {name: window_sums(receiver.values, grid_columns, grid_rows, span, name)
                            for name, receiver in gap_receivers.items()}
                inside, near = gap_windows(box, origin, step, window, gap_sums, full, macros)
                found.append((box, side, len(inside)))
                for group, target in ((inside, on_gaps), (near, beside)):
                    for key, (window_box, tile) in group.items():
                        if key in windows:
                            continue
                        target[key] = window_box
                        windows[key] = (window_box, full)
                        for name in names:
                            metal[name][key] = gap_sums[name][tile]
            beside = {key: box for key, box in beside.items() if key not in on_gaps}
        clipped = " (windows that the core edge clips)" if span > 1 else ""
        print(f"  {len(windows)} windows judged, {masked} on SRAMs left out, {slivers} edge slivers left out{clipped}")
        if span > 1:
            print(f"  {len(on_gaps)} of them off the grid in gaps and {len(beside)} off the grid a window away from them")
            for box, side, count in found:
                print(f"    {count} window{'s' * (count != 1)} from the {side} edge of gap "
                      f"{describe(box, core, macros, dbu)}")
        if not windows:
            raise CheckError("no window to judge")

        # List the free space that no window judges
        narrow, missed, strips = find_unjudged(core, macros, [box for box, _ in windows.values()], window, step)
        area_um2 = dbu * dbu
        gaps = rectangles(narrow)
        print(f"  not judged, too narrow for a {args.window:g} um window: {len(gaps)} gap{'s' * (len(gaps) != 1)}, "
              f"{narrow.area() * area_um2:.0f} um2")
        for box in gaps:
            print(f"    gap {describe(box, core, macros, dbu)}")
        rooms = rectangles(missed)
        print(f"  not judged, room for a window off the {args.step:g} um grid: {len(rooms)} area{'s' * (len(rooms) != 1)}, "
              f"{missed.area() * area_um2:.0f} um2")
        for box in rooms:
            print(f"    area {describe(box, core, macros, dbu)}")
        print(f"  not judged, strips under {args.step:g} um wide between the grid and the SRAM and core edges: "
              f"{strips.area() * area_um2:.0f} um2")
    except (CheckError, OSError, RuntimeError, ValueError) as error:
        print(f"density_gradient: FAIL, cannot measure: {type(error).__name__}: {error}")
        return 1

    # Compare each window with the abutting windows east and north
    failed = False
    report_rows = []
    over_lines = []
    print(f"  {'layer':8} {'min %':>6} {'mean %':>7} {'max %':>6} {'worst step':>11} {'pairs over':>11}  worst pair")
    for name in names:
        density = {}
        for key, (box, area) in windows.items():
            density[key] = 100.0 * metal[name][key] / area
            report_rows.append((name, key, box, density[key]))
        worst = (0.0, None, None)
        over = []
        pairs = 0
        for (x, y), value in density.items():
            for neighbour in ((x + window, y), (x, y + window)):
                if neighbour not in density:
                    continue
                pairs += 1
                step_points = abs(value - density[neighbour])
                if step_points > args.limit:
                    over.append((step_points, (x, y), neighbour))
                if step_points > worst[0]:
                    worst = (step_points, (x, y), neighbour)
        if pairs == 0:
            print(f"density_gradient: FAIL, no two abutting windows to compare on {name}")
            return 1
        failed |= len(over) > 0
        state = "ok" if not over else "FAIL"
        pair = describe_pair(worst, windows, density, dbu) if worst[1] is not None else ""
        values_list = list(density.values())
        print(f"  {name:8} {min(values_list):6.1f} {sum(values_list) / len(values_list):7.1f} {max(values_list):6.1f} "
              f"{worst[0]:11.1f} {len(over):11d}  {pair} {state}")
        over_lines += [f"    {name} {describe_pair(item, windows, density, dbu)}, {item[0]:.1f} points"
                       for item in sorted(over, reverse=True)[:args.list_over]]
        if len(over) > args.list_over:
            over_lines.append(f"    {name} and {len(over) - args.list_over} more pairs")

    # List the pairs over the limit
    if over_lines:
        print(f"  pairs over {args.limit:g} points, largest first:")
        print("\n".join(over_lines))

    # Write every window
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("layer,x_um,y_um,width_um,height_um,density_pct\n")
            for name, key, box, value in report_rows:
                handle.write(f"{name},{box.left * dbu:.2f},{box.bottom * dbu:.2f},{box.width() * dbu:.2f},"
                             f"{box.height() * dbu:.2f},{value:.2f}\n")
        print(f"  windows written to {args.report}")
    print(f"  limit {args.limit:.0f} points between 4-neighbours, {time.time() - start:.0f} s in all")
    print("density_gradient: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
