#!/usr/bin/env python3
# GDS of a metal-only change

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds  # noqa: E402

# Routing layers that a metal-only change may alter, with their vias: name, layer, whether fill may cover an SRAM
ROUTED_LAYERS = [
    ("Metal1", 8, False),
    ("Metal2", 10, False),
    ("Metal3", 30, False),
    ("Metal4", 50, False),
    ("Metal5", 67, True),
]
VIA_LAYERS = [19, 29, 49, 66]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a changed DEF and carry over the fill of the GDS it started from, refilled metal only where wires changed")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-gds", required=True, help="filled GDS of the layout before the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def top_shapes(layout, top, number, datatype):
    # Shapes drawn in the top cell itself, which holds the routing
    # The DEF reader may give one layer several entries, by name and by number
    region = db.Region()
    for index in gds.layer_indexes(layout, number, datatype):
        region.insert(top.shapes(index))
    return region


def via_instances(layout, top):
    # Via cells placed in the top cell, by name and place
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            key = (name, str(instance.trans))
            placed[key] = instance.bbox()
    return placed


def main():
    arguments = parse_arguments()
    start = time.time()

    # Read the GDS before the change first, so that an unreadable one stops the run early
    base = db.Layout()
    try:
        base.read(arguments.base_gds)
    except RuntimeError as error:
        sys.exit(f"eco gds: cannot read {arguments.base_gds}: {str(error).splitlines()[0]}")
    base_top = base.cell(arguments.top)
    if base_top is None:
        sys.exit(f"eco gds: {arguments.base_gds} has no cell {arguments.top}")
    print(f"eco gds: read {arguments.base_gds}")
    layout, top = gds.read_design(arguments)
    dbu = layout.dbu
    if abs(base.dbu - dbu) > 1e-12:
        sys.exit("eco gds: database units differ")

    # Fail unless the two designs hold the same cells in the same places
    def placements(source_layout, source_top):
        return sorted((source_layout.cell(instance.cell_index).name, str(instance.trans))
                      for instance in source_top.each_inst()
                      if not source_layout.cell(instance.cell_index).name.startswith("VIA_"))
    if placements(layout, top) != placements(base, base_top):
        sys.exit("eco gds: the changed layout's cells differ from the base GDS's in name, master or place")

    # Find where routing changed, from the top cell's wires and vias
    changed = db.Region()
    new_vias = via_instances(layout, top)
    old_vias = via_instances(base, base_top)
    for key in set(new_vias) ^ set(old_vias):
        changed.insert(new_vias.get(key, old_vias.get(key)))
    for name, number, over_sram in ROUTED_LAYERS:
        for datatype in (0, gds.PIN_DATATYPE):
            changed += top_shapes(layout, top, number, datatype) ^ top_shapes(base, base_top, number, datatype)
    for number in VIA_LAYERS:
        changed += top_shapes(layout, top, number, 0) ^ top_shapes(base, base_top, number, 0)
    changed.merge()
    area = changed.sized(round(arguments.margin / dbu))
    area.merge()
    if changed.is_empty():
        print("eco gds: no routing changed, so the base fill is kept whole")
    else:
        box = area.bbox().to_dtype(dbu)
        print(f"eco gds: {changed.count()} changed routing areas within ({box.left:.2f}, {box.bottom:.2f}) to "
              f"({box.right:.2f}, {box.top:.2f})")

    # Copy every fill shape of the base GDS
    copied = 0
    for index in base.layer_indexes():
        info = base.get_info(index)
        if info.datatype != gds.FILL_DATATYPE:
            continue
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(base_top.shapes(index))
        copied += base_top.shapes(index).size()
    print(f"eco gds: copied {copied} fill shapes of the base GDS")

    srams = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
    core = gds.read_core(arguments.def_file)
    die = top.dbbox()
    inner = db.Region(top.bbox()).sized(-round(gds.PIECE_KEEP / dbu))
    keep = round(gds.PIECE_KEEP / dbu)
    space = round(gds.PIECE_SPACE / dbu)
    half = round(gds.PIECE_NARROWEST / 2 / dbu)
    rule_space = round(gds.PIECE_RULE_SPACE / dbu)
    pitch = gds.PIECE_LARGEST + gds.PIECE_SPACE
    size = round(gds.PIECE_LARGEST / dbu)
    step = round(pitch / dbu)
    x_start = round(core.left / dbu) - step * int((core.left - die.left) // pitch + 1)
    y_start = round(core.bottom / dbu) - step * int((core.bottom - die.bottom) // pitch + 1)

    with open(arguments.report, "w") as report:
        report.write(f"# Metal fill of a metal-only change, written by flow/eco_gds.py\n")
        report.write(f"changed routing areas {changed.count()}, refill margin {arguments.margin} um\n")
        for name, number, over_sram in ROUTED_LAYERS:
            # Take off fill within the changed area
            fill_index = layout.layer(number, gds.FILL_DATATYPE)
            fill_shapes = top.shapes(fill_index)
            fill = db.Region(fill_shapes)
            fill.merged_semantics = False
            removed = fill.interacting(area)
            kept = fill.not_interacting(area)
            fill_shapes.clear()
            fill_shapes.insert(kept)

            # Lay the base GDS's piece grid over the changed area and the pieces taken off
            window = (area + removed).bbox()
            grid = db.Region()
            first_x = x_start + step * max(0, (window.left - x_start) // step - 1)
            first_y = y_start + step * max(0, (window.bottom - y_start) // step - 1)
            for y in range(first_y, window.top + step, step):
                for x in range(first_x, window.right + step, step):
                    grid.insert(db.Box(x, y, x + size, y + size))

            # Fill the room clear of drawn metal and kept fill, inside the changed area
            # Read the drawn metal a keep-out beyond the area, since a wire just outside it still bars fill inside.
            drawn = db.Region()
            reach = window.enlarged(keep + space, keep + space)
            for datatype in (0, gds.PIN_DATATYPE):
                for index in gds.layer_indexes(layout, number, datatype):
                    drawn.insert(top.begin_shapes_rec_touching(index, reach))
            # Refill where pieces came off too, since a piece taken off may reach out of the changed area
            zone = area + removed
            zone.merge()
            room = (zone & inner) - drawn.sized(keep) - kept.interacting(zone.sized(space)).sized(space)
            if not over_sram:
                room -= srams.sized(keep)
            pieces = (room & grid).sized(-half).sized(half)
            pieces = pieces.inside(zone)

            # Drop pieces that a narrow neck of the room split closer than the fill space rule
            close = pieces.space_check(rule_space).polygons(1) + pieces.width_check(2 * half).polygons(1)
            pieces -= pieces.interacting(close)
            fill_shapes.insert(pieces)
            line = (f"{name}: {removed.count()} fill pieces taken off ({removed.area() * dbu * dbu:.1f} um2), "
                    f"{pieces.count()} put back ({pieces.area() * dbu * dbu:.1f} um2)")
            print(f"eco gds: {line}", flush=True)
            report.write(line + "\n")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"eco gds: wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
