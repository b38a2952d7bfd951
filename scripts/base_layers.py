#!/usr/bin/env python3
# Base layer comparison of two GDS files

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")

# Every layer but the metals, their vias and the metal fill blocker counts as base, on every datatype, because a
# metal-only change must leave every other mask and marker as it was. A layer the kit does not name is base too.
INTERCONNECT = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                "TopMetal1", "TopVia2", "TopMetal2", "NoMetFiller"}

# Named in every report, also when neither file has them
KEY_LAYERS = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx", "SRAM"]

CLUSTER = 1.0


class CheckError(Exception):
    pass


def read_kit_layers(path):
    if not os.path.exists(path):
        raise CheckError(f"missing kit layer properties {path}")
    purposes = {}
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if match is None or "." not in name:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        purposes[(number, datatype)] = name
        names.setdefault(number, name.split(".")[0])
    if "Metal1" not in names.values():
        raise CheckError(f"{path} names no Metal1")
    return names, purposes


def layer_name(number, datatype, names, purposes):
    if (number, datatype) in purposes:
        return purposes[(number, datatype)]
    if number in names:
        return f"{names[number]}.{datatype}"
    return "unknown"


def is_base(number, names):
    return names.get(number) not in INTERCONNECT


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def find_top(layout, path, name):
    if name:
        if not layout.has_cell(name):
            raise CheckError(f"{path} has no cell {name}")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


def flat_counts(layout, top):
    # Count every shape as if flattened, from the number of placements of each cell under the top
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            members = instance.size() if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * members
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def text_signature(layout, top, number, datatype):
    # Hash each cell's texts with those of the cells it places, so that equal hashes mean equal flat texts
    layer = layout.find_layer(number, datatype)
    if layer is None:
        return None
    signatures = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        lines = sorted("text " + str(shape.text) for shape in cell.shapes(layer).each(db.Shapes.STexts))
        for instance in cell.each_inst():
            below = signatures.get(instance.cell_index)
            if below is None:
                continue
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
            lines.append(f"cell {below} {instance.cplx_trans}{array}")
        if lines:
            lines.sort()
            signatures[index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return signatures.get(top.cell_index())


def shapes_iterator(layout, top, number, datatype):
    layer = layout.find_layer(number, datatype)
    if layer is None:
        return db.RecursiveShapeIterator(layout, top, [])
    return top.begin_shapes_rec(layer)


def sorted_texts(layout, top, number, datatype):
    # Flatten the texts here, since the deep store drops their size and alignment
    texts = db.Texts(shapes_iterator(layout, top, number, datatype))
    count = texts.count()
    if count == 0:
        return []
    lines = texts.to_s(count + 1).split(";('")
    lines = [lines[0]] + ["('" + line for line in lines[1:]]
    lines.sort()
    return lines


def base_cells(layout, base_layers):
    # Mark each cell that holds base shapes itself or below
    marked = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base_layers) or \
                any(child in marked for child in cell.each_child_cell()):
            marked.add(index)
    return marked


def placements(layout, top, marked):
    # List every placement of a cell with base shapes: master, orientation and position
    found = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index not in marked:
            continue
        name = instance.cell.name
        for transformation in instance.cell_inst.each_cplx_trans():
            found[(name, str(transformation))] += 1
    return found


def clusters(region, dbu, limit):
    # Group differences closer than CLUSTER um and give each group's box in um
    flat = db.Region()
    flat.insert(region)
    grow = round(CLUSTER / dbu)
    boxes = [polygon.bbox().enlarged(-grow, -grow) for polygon in flat.sized(grow).merged().each()]
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return len(flat), flat.area(), boxes[:limit], len(boxes)


def format_text(line, dbu):
    match = re.match(r"^\('(.*)',(\S+) (-?\d+),(-?\d+)\)", line)
    if match is None:
        return line
    return f"{match.group(1)} {match.group(2)} at ({int(match.group(3)) * dbu:.3f}, {int(match.group(4)) * dbu:.3f})"


def format_box(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"


def compare(arguments):
    names, purposes = read_kit_layers(arguments.kit_layers)
    print(f"base_layers: reference {arguments.reference}")
    print(f"base_layers: candidate {arguments.candidate}")

    # Read both files
    start = time.time()
    reference = read_gds(arguments.reference)
    candidate = read_gds(arguments.candidate)
    reference_top = find_top(reference, arguments.reference, arguments.top)
    candidate_top = find_top(candidate, arguments.candidate, arguments.top or reference_top.name)
    print(f"  read both files in {time.time() - start:.0f} s, top cell {reference_top.name}")
    differences = []
    if candidate_top.name != reference_top.name:
        differences.append(f"top cells {reference_top.name} and {candidate_top.name}")
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        raise CheckError(f"database units differ, {reference.dbu} and {candidate.dbu} um")
    dbu = reference.dbu

    # Find the base layers of either file
    reference_counts = flat_counts(reference, reference_top)
    candidate_counts = flat_counts(candidate, candidate_top)
    pairs = sorted(pair for pair in set(reference_counts) | set(candidate_counts) if is_base(pair[0], names))
    if not pairs:
        raise CheckError("neither file has shapes on a base layer")
    skipped = (set(reference_counts) | set(candidate_counts)) - set(pairs)
    print(f"  {len(pairs)} base layers in either file, {len(skipped)} interconnect layers left out")

    # Compare each layer's merged geometry and texts
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print(f"  {'layer':9} {'name':22} {'reference':>11} {'candidate':>11}  result")
    differing = 0
    for number, datatype in pairs:
        layer_start = time.time()
        name = layer_name(number, datatype, names, purposes)
        count_a = reference_counts.get((number, datatype), 0)
        count_b = candidate_counts.get((number, datatype), 0)
        region_a = db.Region(shapes_iterator(reference, reference_top, number, datatype), store)
        region_b = db.Region(shapes_iterator(candidate, candidate_top, number, datatype), store)
        xor = region_a ^ region_b
        notes = []
        details = []
        if count_a == 0 or count_b == 0:
            notes.append(f"only in the {'candidate' if count_a == 0 else 'reference'}")
        if not xor.is_empty():
            pieces, area, boxes, total = clusters(xor, dbu, arguments.boxes)
            notes.append(f"{pieces} XOR polygon{'s' if pieces > 1 else ''}, {area * dbu * dbu:.3f} um2 "
                         f"in {total} area{'s' if total > 1 else ''}")
            details.extend(f"      area {format_box(box, dbu)}" for box in boxes)
            if total > len(boxes):
                details.append(f"      and {total - len(boxes)} more areas")
        signature_a = text_signature(reference, reference_top, number, datatype)
        signature_b = text_signature(candidate, candidate_top, number, datatype)
        texts_a = texts_b = []
        if signature_a != signature_b:
            texts_a = sorted_texts(reference, reference_top, number, datatype)
            texts_b = sorted_texts(candidate, candidate_top, number, datatype)
        if texts_a != texts_b:
            extra = collections.Counter(texts_b) - collections.Counter(texts_a)
            lost = collections.Counter(texts_a) - collections.Counter(texts_b)
            notes.append(f"{sum(lost.values())} texts lost and {sum(extra.values())} added")
            for line in list(lost)[:arguments.boxes]:
                details.append(f"      lost text {format_text(line, dbu)}")
            for line in list(extra)[:arguments.boxes]:
                details.append(f"      added text {format_text(line, dbu)}")
        if count_a != count_b and not notes:
            notes.append("same geometry, shape counts differ")
        result = "same" if not notes else "DIFFERS, " + ", ".join(notes)
        differing += bool(notes)
        print(f"  {number:>3}/{datatype:<5} {name:22} {count_a:>11} {count_b:>11}  {result} "
              f"({time.time() - layer_start:.0f} s)", flush=True)
        for line in details:
            print(line)
    for key in KEY_LAYERS:
        numbers = [number for number, name in names.items() if name == key]
        if numbers and not any(number == pair[0] for pair in pairs for number in numbers):
            print(f"  {numbers[0]:>3}/{'*':<5} {key:22} {0:>11} {0:>11}  absent from both")

    # Compare the placements of every cell with base shapes, fillers included
    marked_a = base_cells(reference, [reference.find_layer(*pair) for pair in pairs
                                      if reference.find_layer(*pair) is not None])
    marked_b = base_cells(candidate, [candidate.find_layer(*pair) for pair in pairs
                                      if candidate.find_layer(*pair) is not None])
    found_a = placements(reference, reference_top, marked_a)
    found_b = placements(candidate, candidate_top, marked_b)
    lost = found_a - found_b
    added = found_b - found_a
    total_a = sum(found_a.values())
    total_b = sum(found_b.values())
    if lost or added:
        result = f"DIFFERS, {sum(lost.values())} lost and {sum(added.values())} added"
    else:
        result = "same"
    print(f"  {'cells':9} {'placements':22} {total_a:>11} {total_b:>11}  {result}")
    for label, changed in (("lost", lost), ("added", added)):
        for (master, transformation), count in sorted(changed.items())[:arguments.boxes]:
            position = db.DVector(db.ICplxTrans.from_s(transformation).disp) * dbu
            print(f"      {label} {master} {transformation.split()[0]} at ({position.x:.3f}, {position.y:.3f})"
                  + (f" x{count}" if count > 1 else ""))
        if len(changed) > arguments.boxes:
            print(f"      and {len(changed) - arguments.boxes} more {label}")
    if total_a == 0 and total_b == 0:
        raise CheckError("neither file places a cell with base shapes")
    if lost or added:
        differences.append("cell placements")
    if differing:
        differences.append(f"{differing} of {len(pairs)} base layers")
    return differences, len(pairs), total_a, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Compare every layer below Metal1 of two GDS files")
    parser.add_argument("reference", help="GDS whose base layers must be kept")
    parser.add_argument("candidate", help="GDS to check")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--kit-layers", default=KIT_LAYERS, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--boxes", type=int, default=10, help="areas listed per layer")
    arguments = parser.parse_args()
    try:
        differences, layers, cells, seconds = compare(arguments)
    except CheckError as error:
        print(f"base_layers: FAIL, cannot compare: {error}")
        return 2
    if differences:
        print(f"base_layers: FAIL, {' and '.join(differences)} differ ({seconds:.0f} s)")
        return 1
    print(f"base_layers: PASS, {layers} base layers and {cells} cell placements the same ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
