#!/usr/bin/env python3
# GDS merge and fill

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Box fill for Activ and the top metals: name, drawing layer, large and small box sides, space between boxes,
# keep-out from drawn shapes, and whether fill may cover an SRAM. Large boxes go first, small ones into the room
# that they leave. Activ fill stays off every cell, since no device layer may lie over one.
FILL_DATATYPE = 22
BOX_LAYERS = [
    ("Activ", 1, 3.4, 2.0, 1.0, 1.5, False),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 3.0, True),
    ("TopMetal2", 134, 10.0, 5.0, 3.0, 3.0, True),
]
PIN_DATATYPE = 2
ACTIV = 1

# Shaped fill for Metal1 to Metal5: name, drawing layer, whether fill may cover an SRAM.
# The room clear of drawn metal is cut into pieces of the kit's largest fill size (MFil.a2, 5 um), pieces
# no wider than the kit's smallest fill width (MFil.a1, 1 um) are dropped, and pieces stand apart and off drawn
# metal by more than MFil.b and MFil.c. So fill reaches the narrow gaps between routed wires that a fixed box grid
# misses.
SHAPED_LAYERS = [
    ("Metal1", 8, False),
    ("Metal2", 10, False),
    ("Metal3", 30, False),
    ("Metal4", 50, False),
    ("Metal5", 67, True),
]
PIECE_LARGEST = 5.0
PIECE_NARROWEST = 1.0
PIECE_SPACE = 0.6
PIECE_KEEP = 0.45
PIECE_RULE_SPACE = 0.42

# Density steps between neighbouring windows, as the density check reads them, kept under its 25 points with
# some room; large steps give dishing and erosion in polishing ("Entwicklung einer Methode zur Untersuchung der
# Zusammenhänge zwischen kritischen Designgrößen und Ausfällen bei der Produktion digitaler Logikchips",
# section 2.4.1)
WINDOW = 100.0
FILL_TILE = 20.0
STEP_AIM = 0.20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge cell layouts into the routed DEF and add metal fill")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--target", type=float, default=0.55)
    parser.add_argument("--metal-target", type=float, default=0.40)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-fill", action="store_true")
    return parser.parse_args()


def layer_indexes(layout, number, datatype):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype == datatype]


def read_design(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.lyt)), config.map_file)

    # Read the DEF with every LEF given by its full path, since the .lyt counts them from the DEF's folder
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.def_file} has no cell {arguments.top}")
    print(f"gds: read {arguments.def_file}, {top.child_instances()} instances")

    # Empty the LEF views, keeping the top and the DEF's vias
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            masters.add(cell.name)

    # Read the cells' layouts into the same cells
    for path in arguments.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fail on a used cell that no layout gave
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)
    missing = sorted(name for name in used & masters if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Keep the top's tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)
    return result, result_top


class TileReceiver(db.TileOutputReceiver):
    # Collect each tile's free room and drawn area
    def __init__(self, store):
        self.store = store

    def put(self, ix, iy, tile_box, value, dbu, clip):
        # Copy the tile's box and a region, which the processor frees after the call
        # Kept without a copy, the box of the first tile was at times overwritten before use, and that
        # tile's box fill then came out empty in some builds.
        if isinstance(value, db.Region):
            value = value.dup()
        self.store[(ix, iy)] = (tile_box.dup(), value)


def read_core(def_file):
    # Take the core as the box around the DEF's rows, which come before the components
    units = 1000.0
    rows = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = pattern.match(line)
                if match is None:
                    sys.exit(f"gds: cannot read row line {line.strip()}")
                rows.append([int(value) for value in match.groups()])
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit(f"gds: {def_file} has no rows")
    row_height = 3.78
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[0] + row[2] * row[4] for row in rows) / units
    top = max(row[1] for row in rows) / units + row_height
    return db.DBox(left, bottom, right, top)


def add_fill(layout, top, arguments, report):
    die = top.dbbox()
    srams = [index for index in top.each_child_cell() if layout.cell(index).name.startswith("RM_IHPSG13_")]
    sram_boxes = db.Region()
    sram_outlines = []
    for instance in top.each_inst():
        if instance.cell_index in srams:
            sram_boxes.insert(instance.bbox())
            sram_outlines.append(instance.dbbox())
    sram_boxes.merge()
    cell_boxes = db.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA_"):
            cell_boxes.insert(instance.bbox())
    cell_boxes.merge()
    core = read_core(arguments.def_file)
    print(f"gds: die {die.width():.1f} x {die.height():.1f} um, core from ({core.left:.2f}, {core.bottom:.2f}), "
          f"{sram_boxes.count()} SRAM areas", flush=True)

    for name, number, over_sram in SHAPED_LAYERS:
        blocked = db.Region() if over_sram else sram_boxes
        skipped = [] if over_sram else srams
        shaped_fill(layout, top, name, number, core, blocked, skipped, sram_outlines, arguments, report)

    for name, number, large, small, space, keep, over_sram in BOX_LAYERS:
        blocked = db.Region() if over_sram else sram_boxes
        skipped = [] if over_sram else srams
        if number == ACTIV:
            blocked = cell_boxes
            skipped = list(top.each_child_cell())
        box_fill(layout, top, name, number, (large, small, space, keep), blocked, skipped, arguments, report)


def metal_inputs(processor, layout, top, number, skip_cells, held):
    # Feed the drawn shapes and pins of one layer to a tiling processor
    names = []
    for datatype in (0, PIN_DATATYPE):
        for index in layer_indexes(layout, number, datatype):
            name = f"metal{len(names)}"
            iterator = top.begin_shapes_rec(index)
            if skip_cells:
                iterator.unselect_cells(skip_cells)
            held.append(iterator)
            processor.input(name, iterator)
            names.append(name)
    return names


def shaped_fill(layout, top, name, number, core, blocked, skip_cells, sram_outlines, arguments, report):
    start = time.time()
    dbu = layout.dbu
    die = top.dbbox()

    # Tile on the density check's 20 um step, from one window below and left of the core
    # Each tile aims at its area outside the SRAMs, since 100 um tiles that straddled an SRAM or channel edge
    # piled their fill into the free strip beside it (Metal3 33.6 points at release 2.0's column gaps).
    origin_x = core.left - WINDOW
    origin_y = core.bottom - WINDOW
    columns = int((die.right - origin_x) // FILL_TILE) + 1
    rows = int((die.top - origin_y) // FILL_TILE) + 1

    # Lay the grid of largest pieces over the die, from the core's corner
    pitch = PIECE_LARGEST + PIECE_SPACE
    grid = db.Region()
    centres = db.Region()
    size = round(PIECE_LARGEST / dbu)
    step = round(pitch / dbu)
    x_start = round(core.left / dbu) - step * int((core.left - die.left) // pitch + 1)
    y_start = round(core.bottom / dbu) - step * int((core.bottom - die.bottom) // pitch + 1)
    for y in range(y_start, round(die.top / dbu), step):
        for x in range(x_start, round(die.right / dbu), step):
            grid.insert(db.Box(x, y, x + size, y + size))
            centres.insert(db.Box(x + size // 2, y + size // 2, x + size // 2 + 2, y + size // 2 + 2))

    # Find in each window the room clear of drawn metal, cut into pieces, and the drawn area in the core
    processor = db.TilingProcessor()
    held = [grid, centres]
    names = metal_inputs(processor, layout, top, number, skip_cells, held)
    if not names:
        names.append("extra")
    processor.input("extra", blocked)
    inner = db.Region(top.bbox()).sized(-round(PIECE_KEEP / dbu))
    core_region = db.Region(db.Box(round(core.left / dbu), round(core.bottom / dbu), round(core.right / dbu),
                                   round(core.top / dbu)))
    held.extend([inner, core_region])
    processor.input("inner", inner)
    processor.input("core", core_region)
    processor.input("grid", grid)
    processor.input("centres", centres)
    processor.tile_size(FILL_TILE, FILL_TILE)
    processor.tile_origin(origin_x, origin_y)
    processor.tiles(columns, rows)
    border = PIECE_LARGEST + PIECE_KEEP + 1.0
    processor.tile_border(border, border)
    processor.dbu = dbu
    processor.threads = arguments.threads
    pieces = {}
    drawn = {}
    windows = {}
    receivers = [TileReceiver(pieces), TileReceiver(drawn), TileReceiver(windows)]
    processor.output("pieces", receivers[0])
    processor.output("drawn", receivers[1])
    processor.output("window", receivers[2])
    # Give each grid square whole to the tile that holds its centre
    # A square cut at tile lines gives parts that meet at a corner, or stand a few nm apart, when only some of
    # them are kept. Opening the room also splits it at narrow necks, into pieces that can stand closer than
    # MFil.b, so pieces that break it are dropped.
    keep = round(PIECE_KEEP / dbu)
    half = round(PIECE_NARROWEST / 2 / dbu)
    space = round(PIECE_RULE_SPACE / dbu)
    processor.queue(f"""
        var metal = {" + ".join(names)};
        var room = (_tile.sized({round(border / dbu)}) & inner) - metal.sized({keep}) - extra.sized({keep});
        var squares = grid.interacting(centres & _tile);
        var opened = (room & squares).sized(-{half}).sized({half});
        var close = opened.space_check({space}).polygons(1) + opened.width_check({2 * half}).polygons(1);
        var cut = opened - opened.interacting(close);
        _output(pieces, cut);
        _output(drawn, (metal & _tile & core).area);
        _output(window, ((_tile & core) - extra).area);
    """)
    processor.execute(f"fill pieces on layer {number}")

    # Density of each window now, and with every piece
    full = (FILL_TILE / dbu) ** 2
    present = {}
    reach = {}
    judged = set()
    for key, (tile_box, window_area) in sorted(windows.items()):
        if window_area <= 0:
            continue
        in_core = (pieces[key][1] & core_region).area() if not pieces[key][1].is_empty() else 0
        present[key] = drawn[key][1] / window_area
        reach[key] = present[key] + in_core / window_area
        window_box = tile_box.to_dtype(dbu) & core
        if window_area >= 0.2 * full and not any(window_box.overlaps(outline) for outline in sram_outlines):
            judged.add(key)

    # Aim each window at the target, then close steps over the aim between judged neighbours
    aim = {key: min(max(arguments.metal_target, present[key]), reach[key]) for key in present}
    for round_number in range(200):
        changed = False
        for key in judged:
            for neighbour in ((key[0] + 1, key[1]), (key[0], key[1] + 1)):
                if neighbour not in judged:
                    continue
                high, low = (key, neighbour) if aim[key] >= aim[neighbour] else (neighbour, key)
                if aim[high] - aim[low] <= STEP_AIM + 1e-6:
                    continue
                raised = min(reach[low], aim[high] - STEP_AIM)
                if raised > aim[low] + 1e-6:
                    aim[low] = raised
                    changed = True
                if aim[high] - aim[low] > STEP_AIM + 1e-6:
                    lowered = max(present[high], aim[low] + STEP_AIM)
                    if lowered < aim[high] - 1e-6:
                        aim[high] = lowered
                        changed = True
        if not changed:
            break

    # Keep enough pieces in each window to reach its aim, spread evenly
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    added = 0
    fill_area = 0
    achieved = {}
    for key, (tile_box, window_area) in sorted(windows.items()):
        region = pieces[key][1]
        if key not in present:
            continue
        achieved[key] = present[key]
        if region.is_empty():
            continue
        available = region.area()
        in_core = (region & core_region).area()
        needed = (aim[key] - present[key]) * window_area
        if needed <= 0 or in_core <= 0:
            continue
        ratio = min(1.0, needed / in_core)
        credit = 1.0
        kept = 0
        for polygon in region.each():
            credit += ratio
            if credit >= 1.0:
                credit -= 1.0
                shapes.insert(polygon)
                added += 1
                kept += polygon.area()
        fill_area += kept
        achieved[key] += kept * in_core / available / window_area

    # Report the density range and the largest step between judged neighbours
    worst = 0.0
    for key in judged:
        for neighbour in ((key[0] + 1, key[1]), (key[0], key[1] + 1)):
            if neighbour in judged:
                worst = max(worst, abs(achieved[key] - achieved[neighbour]))
    values = [achieved[key] for key in judged]
    line = (f"{name}: {added} fill pieces, {fill_area * dbu * dbu:.0f} um2, window density {100 * min(values):.1f} "
            f"to {100 * max(values):.1f}%, largest step {100 * worst:.1f} points ({time.time() - start:.0f} s)")
    print(f"gds: {line}", flush=True)
    report.write(line + "\n")


def free_room(layout, top, number, keep, tile, blocked_extra, skip_cells, threads):
    # Tile the die, and find in each tile the room clear of drawn metal and the drawn area
    dbu = layout.dbu
    # Hold every input and receiver here, since the processor keeps no reference to them
    processor = db.TilingProcessor()
    held = []
    names = metal_inputs(processor, layout, top, number, skip_cells, held)
    if not names:
        names.append("extra")
    processor.input("extra", blocked_extra)
    inner = db.Region(top.bbox()).sized(-round(keep / dbu))
    held.append(inner)
    processor.input("inner", inner)
    processor.tile_size(*tile)
    processor.tile_origin(top.dbbox().left, top.dbbox().bottom)
    processor.tile_border(keep + 1.0, keep + 1.0)
    processor.dbu = dbu
    processor.threads = threads
    rooms = {}
    areas = {}
    receivers = [TileReceiver(rooms), TileReceiver(areas)]
    processor.output("room", receivers[0])
    processor.output("area", receivers[1])
    keep_dbu = round(keep / dbu)
    processor.queue(f"""
        var metal = {" + ".join(names)};
        var room = (_tile & inner) - metal.sized({keep_dbu}) - extra.sized({keep_dbu});
        _output(room, room);
        _output(area, (metal & _tile).area);
    """)
    processor.execute(f"fill room on layer {number}")
    return rooms, areas


def box_fill(layout, top, name, number, sizes, blocked, skipped, arguments, report):
    start = time.time()
    dbu = layout.dbu
    die = top.dbbox()
    large, small, space, keep = sizes

    # Tile in whole large pitches, so that the grids restart at each tile's corner
    pitch = large + space
    steps = max(1, round(arguments.tile / pitch))
    tile = steps * pitch
    # Find the room on one thread: on several, the Activ room came out a few dozen boxes apart from run to run
    rooms, areas = free_room(layout, top, number, keep, (tile, tile), blocked, skipped, 1)

    # Keep enough boxes in each tile to reach the target density, spread evenly
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    tile_area = round(tile / dbu) ** 2
    added = 0
    fill_area = 0
    drawn_area = 0.0
    for key, (tile_box, room) in sorted(rooms.items()):
        drawn = areas[key][1]
        drawn_area += drawn
        if room.is_empty():
            continue
        # Keep half a space off the tile's edges, so that boxes of neighbouring tiles stay a space apart
        margin = round(space / 2 / dbu)
        room = room & db.Region(tile_box.enlarged(-margin, -margin))
        chosen = []
        for width, height in ((large, large), (small, small)):
            candidates = fill_grid(tile_box, width, height, space, dbu)
            candidates = candidates.inside(room)
            chosen.extend(polygon.bbox() for polygon in candidates.each())
            if not candidates.is_empty():
                room = room - candidates.sized(round(space / dbu))
        available = sum(box.area() for box in chosen)
        if available == 0:
            continue
        needed = max(0.0, arguments.target * tile_area - drawn)
        ratio = min(1.0, needed / available)
        credit = 1.0
        for box in chosen:
            credit += ratio
            if credit >= 1.0:
                credit -= 1.0
                shapes.insert(box)
                added += 1
                fill_area += box.area()
    fill_area *= dbu * dbu
    density = (drawn_area * dbu * dbu + fill_area) / (die.width() * die.height())
    line = f"{name}: {added} fill boxes, {fill_area:.0f} um2, density outside the SRAMs' own metal {100 * density:.1f}% ({time.time() - start:.0f} s)"
    print(f"gds: {line}", flush=True)
    report.write(line + "\n")


def fill_grid(tile_box, width, height, space, dbu):
    # Lay boxes on a grid from half a space inside a tile's corner
    size_x = round(width / dbu)
    size_y = round(height / dbu)
    margin = round(space / 2 / dbu)
    grid = db.Region()
    for y in range(tile_box.bottom + margin, tile_box.top - size_y + 1, size_y + round(space / dbu)):
        for x in range(tile_box.left + margin, tile_box.right - size_x + 1, size_x + round(space / dbu)):
            grid.insert(db.Box(x, y, x + size_x, y + size_y))
    return grid


def main():
    arguments = parse_arguments()
    start = time.time()
    layout, top = read_design(arguments)
    with open(arguments.report, "w") as report:
        report.write(f"# Fill of {arguments.top}, written by flow/gds.py\n")
        if not arguments.no_fill:
            add_fill(layout, top, arguments, report)
    # Write no time stamps, so that equal inputs give an equal file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds: wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
