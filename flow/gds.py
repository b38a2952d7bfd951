#!/usr/bin/env python3
# GDS merge and fill

import argparse
import os
import sys
import time

import klayout.db as db

# Fill layers: name, drawing layer, large and small box sides, space between boxes, keep-out from drawn shapes,
# and whether fill may cover an SRAM. Large boxes go first, small ones into the room that they leave, then strips
# along the routing direction between the wires.
# Activ fill stays off every cell, since no device layer may lie over one.
FILL_DATATYPE = 22
FILL_LAYERS = [
    ("Activ", 1, 3.4, 2.0, 1.0, 1.5, False),
    ("Metal1", 8, 5.0, 1.5, 0.6, 0.5, False),
    ("Metal2", 10, 5.0, 1.5, 0.6, 0.5, False),
    ("Metal3", 30, 5.0, 1.5, 0.6, 0.5, False),
    ("Metal4", 50, 5.0, 1.5, 0.6, 0.5, False),
    ("Metal5", 67, 5.0, 1.5, 0.6, 0.5, True),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 3.0, True),
    ("TopMetal2", 134, 10.0, 5.0, 3.0, 3.0, True),
]
PIN_DATATYPE = 2
ACTIV = 1

# Strips between routed wires: width, length, and the layers that route vertically
STRIP = (0.8, 5.0)
VERTICAL = {10, 50}
ROUTED = {8, 10, 30, 50, 67}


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
        # Copy a region, which the processor frees after the call
        if isinstance(value, db.Region):
            value = value.dup()
        self.store[(ix, iy)] = (tile_box, value)


def free_room(layout, top, number, keep, tile, blocked_extra, skip_cells, threads):
    # Tile the die, and find in each tile the room clear of drawn metal and the drawn area
    dbu = layout.dbu
    # Hold every input and receiver here, since the processor keeps no reference to them
    processor = db.TilingProcessor()
    held = []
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


def add_fill(layout, top, arguments, report):
    dbu = layout.dbu
    die = top.dbbox()
    srams = [index for index in top.each_child_cell() if layout.cell(index).name.startswith("RM_IHPSG13_")]
    sram_boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in srams:
            sram_boxes.insert(instance.bbox())
    sram_boxes.merge()
    cell_boxes = db.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA_"):
            cell_boxes.insert(instance.bbox())
    cell_boxes.merge()
    print(f"gds: die {die.width():.1f} x {die.height():.1f} um, {sram_boxes.count()} SRAM areas", flush=True)

    for name, number, large, small, space, keep, over_sram in FILL_LAYERS:
        start = time.time()

        # Tile in whole large pitches, so that the grids restart at each tile's corner
        pitch = large + space
        steps = max(1, round(arguments.tile / pitch))
        tile = steps * pitch

        # Skip the SRAMs' insides where no fill may go over them, for speed
        blocked = db.Region() if over_sram else sram_boxes
        skipped = [] if over_sram else srams
        if number == ACTIV:
            blocked = cell_boxes
            skipped = list(top.each_child_cell())
        rooms, areas = free_room(layout, top, number, keep, (tile, tile), blocked, skipped, arguments.threads)

        # Keep enough boxes in each tile to reach the target density, spread evenly
        filler = layout.layer(number, FILL_DATATYPE)
        shapes = top.shapes(filler)
        tile_area = round(tile / dbu) ** 2
        added = 0
        fill_area = 0
        drawn_area = 0.0
        for key, (tile_box, room) in rooms.items():
            drawn = areas[key][1]
            drawn_area += drawn
            if room.is_empty():
                continue
            # Keep half a space off the tile's edges, so that boxes of neighbouring tiles stay a space apart
            margin = round(space / 2 / dbu)
            room = room & db.Region(tile_box.enlarged(-margin, -margin))
            chosen = []
            shapes_to_try = [(large, large), (small, small)]
            if number in ROUTED:
                shapes_to_try.append((STRIP[0], STRIP[1]) if number in VERTICAL else (STRIP[1], STRIP[0]))
            for width, height in shapes_to_try:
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
    layout.write(arguments.out)
    print(f"gds: wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
