#!/usr/bin/env python3
# GDS of the header ECO

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds  # noqa: E402

# Routing layers that the ECO may change, with their vias: name, layer, whether fill may cover an SRAM
ROUTED_LAYERS = [
    ("Metal1", 8, False),
    ("Metal2", 10, False),
    ("Metal3", 30, False),
    ("Metal4", 50, False),
    ("Metal5", 67, True),
]
VIA_LAYERS = [19, 29, 49, 66]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the ECO's DEF and carry over the release's fill, refilled metal only where wires changed")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--release-gds", required=True)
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
    layout, top = gds.read_design(arguments)
    dbu = layout.dbu

    # Read the release's GDS
    release = db.Layout()
    release.read(arguments.release_gds)
    release_top = release.cell(arguments.top)
    if release_top is None:
        sys.exit(f"eco gds: {arguments.release_gds} has no cell {arguments.top}")
    if abs(release.dbu - dbu) > 1e-12:
        sys.exit("eco gds: database units differ")
    print(f"eco gds: read {arguments.release_gds}")

    # Fail unless the two designs hold the same cells in the same places
    def placements(source_layout, source_top):
        return sorted((source_layout.cell(instance.cell_index).name, str(instance.trans))
                      for instance in source_top.each_inst()
                      if not source_layout.cell(instance.cell_index).name.startswith("VIA_"))
    if placements(layout, top) != placements(release, release_top):
        sys.exit("eco gds: the ECO's cells differ from the release's in name, master or place")

    # Find where routing changed, from the top cell's wires and vias
    changed = db.Region()
    new_vias = via_instances(layout, top)
    old_vias = via_instances(release, release_top)
    for key in set(new_vias) ^ set(old_vias):
        changed.insert(new_vias.get(key, old_vias.get(key)))
    for name, number, over_sram in ROUTED_LAYERS:
        for datatype in (0, gds.PIN_DATATYPE):
            changed += top_shapes(layout, top, number, datatype) ^ top_shapes(release, release_top, number, datatype)
    for number in VIA_LAYERS:
        changed += top_shapes(layout, top, number, 0) ^ top_shapes(release, release_top, number, 0)
    changed.merge()
    area = changed.sized(round(arguments.margin / dbu))
    area.merge()
    box = area.bbox().to_dtype(dbu)
    print(f"eco gds: {changed.count()} changed routing areas within ({box.left:.2f}, {box.bottom:.2f}) to "
          f"({box.right:.2f}, {box.top:.2f})")

    # Copy every fill shape of the release
    copied = 0
    for index in release.layer_indexes():
        info = release.get_info(index)
        if info.datatype != gds.FILL_DATATYPE:
            continue
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(release_top.shapes(index))
        copied += release_top.shapes(index).size()
    print(f"eco gds: copied {copied} fill shapes of the release")

    srams = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
    core = gds.read_core(arguments.def_file)
    die = top.dbbox()
    inner = db.Region(top.bbox()).sized(-round(gds.PIECE_KEEP / dbu))
    keep = round(gds.PIECE_KEEP / dbu)
    space = round(gds.PIECE_SPACE / dbu)
    half = round(gds.PIECE_NARROWEST / 2 / dbu) - 5
    pitch = gds.PIECE_LARGEST + gds.PIECE_SPACE
    size = round(gds.PIECE_LARGEST / dbu)
    step = round(pitch / dbu)
    x_start = round(core.left / dbu) - step * int((core.left - die.left) // pitch + 1)
    y_start = round(core.bottom / dbu) - step * int((core.bottom - die.bottom) // pitch + 1)

    with open(arguments.report, "w") as report:
        report.write(f"# Metal fill of the ECO, written by flow/header_eco_gds.py\n")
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

            # Lay the release's piece grid over the changed area and the pieces taken off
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
