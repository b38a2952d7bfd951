#!/usr/bin/env python3
# Base layer checks against broken inputs

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

SITE = 0.48
LOGIC_CELL = re.compile(r"^sg13g2_(?!fill|decap|tap|antenna)")
FILLER_CELL = re.compile(r"^sg13g2_fill_1$")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def write_copy(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def move_instance(source, path, pattern):
    # Move the lowest, leftmost instance of a matching master by one site
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    found = [instance for instance in top.each_inst() if pattern.search(instance.cell.name)]
    if not found:
        raise RuntimeError(f"no instance of {pattern.pattern} in {source}")
    instance = min(found, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dbbox()
    instance.transform(db.Trans(db.Vector(round(SITE / layout.dbu), 0)))
    write_copy(layout, path)
    return f"{instance.cell.name} at ({before.left:.2f}, {before.bottom:.2f}) moved right by {SITE} um"


def flip_filler(source, path):
    # Mirror a one-site filler in its own place; its base shapes are symmetric, so only its orientation changes
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    found = [instance for instance in top.each_inst() if FILLER_CELL.search(instance.cell.name)]
    if not found:
        raise RuntimeError(f"no one-site filler in {source}")
    instance = min(found, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dbbox()
    instance.trans = instance.trans * db.Trans(db.Trans.M90, round(SITE / layout.dbu), 0)
    write_copy(layout, path)
    return f"{instance.cell.name} at ({before.left:.2f}, {before.bottom:.2f}) mirrored in place"


def edit_master(source, path):
    # Move one gate of a placed logic cell's own layout by 10 nm, leaving every placement alone
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    names = sorted({instance.cell.name for instance in top.each_inst() if LOGIC_CELL.search(instance.cell.name)})
    layer = layout.find_layer(5, 0)
    for name in names:
        shapes = list(layout.cell(name).shapes(layer).each()) if layer is not None else []
        if shapes:
            shapes[0].transform(db.Trans(db.Vector(round(0.01 / layout.dbu), 0)))
            write_copy(layout, path)
            return f"a GatPoly shape of {name} moved right by 0.01 um in the cell itself"
    raise RuntimeError(f"no placed logic cell with GatPoly in {source}")


def rename_text(source, path):
    # Rename one text on the TEXT layer in the first cell that has one
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layer = layout.find_layer(63, 0)
    for index in sorted(top.called_cells(), key=lambda item: layout.cell(item).name):
        texts = list(layout.cell(index).shapes(layer).each(db.Shapes.STexts)) if layer is not None else []
        if texts:
            text = texts[0].text
            before = text.string
            text.string = before + "_x"
            texts[0].text = text
            write_copy(layout, path)
            return f"text {before} of {layout.cell(index).name} renamed {text.string}"
    raise RuntimeError(f"no text on the TEXT layer in {source}")


def move_shape(source, path, number, datatype, step):
    # Move the lowest, leftmost shape of a layer in the top cell
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layer = layout.find_layer(number, datatype)
    shapes = list(top.shapes(layer).each()) if layer is not None else []
    if not shapes:
        raise RuntimeError(f"no {number}/{datatype} shape in the top cell of {source}")
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.dbbox()
    shape.transform(db.Trans(db.Vector(*[round(value / layout.dbu) for value in step])))
    write_copy(layout, path)
    return f"{number}/{datatype} shape at ({before.left:.2f}, {before.bottom:.2f}) moved by {step[0]}, {step[1]} um"


def metal_only(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trigger_summary")
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 10, 1))
    write_copy(layout, path)


def run(command, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in open(log_path).read().splitlines() if line.strip()]
    verdicts = [line for line in lines if re.match(r"^\w+: (PASS|FAIL)", line)]
    last = verdicts[-1] if verdicts else (lines[-1] if lines else "no output")
    return result.returncode, last, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Show that the base layer checks fail on broken GDS copies")
    parser.add_argument("--gds", required=True, help="a filled GDS of the block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    original = os.path.abspath(arguments.gds)
    if not os.path.isfile(original):
        print(f"base_layers_bad_inputs: FAIL, missing GDS {original}")
        return 1
    print(f"base_layers_bad_inputs: copies of {original} in {arguments.work}")

    # Write the broken copies
    copies = {}
    makers = [
        ("moved_cell", lambda path: move_instance(original, path, LOGIC_CELL)),
        ("moved_filler", lambda path: move_instance(original, path, FILLER_CELL)),
        ("flipped_filler", lambda path: flip_filler(original, path)),
        ("edited_master", lambda path: edit_master(original, path)),
        ("renamed_text", lambda path: rename_text(original, path)),
        ("moved_activ_fill", lambda path: move_shape(original, path, 1, 22, (SITE, 0))),
        ("moved_metal2", lambda path: move_shape(original, path, 10, 0, (0, SITE))),
    ]
    for name, maker in makers:
        path = os.path.join(arguments.work, name + ".gds")
        try:
            print(f"  writing {name}.gds: {maker(path)}", flush=True)
            copies[name] = path
        except RuntimeError as error:
            print(f"  FAIL  {name}.gds could not be written: {error}")
    truncated = os.path.join(arguments.work, "truncated.gds")
    with open(original, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read(1 << 20))
    metal = os.path.join(arguments.work, "metal_only.gds")
    metal_only(metal)
    print("  writing truncated.gds (first MiB) and metal_only.gds (one Metal1 box)")

    # List each run with the result it must give
    python = sys.executable
    base = [python, os.path.join(SCRIPTS, "base_layers.py"), "--threads", str(arguments.threads)]
    layers = [python, os.path.join(SCRIPTS, "gds_layers.py"), "--threads", str(arguments.threads)]
    table = os.path.join(arguments.work, "original_layers.txt")
    small_table = os.path.join(arguments.work, "activ_fill_layer.txt")
    cases = [
        ("base_layers, the file with itself", "pass", base + [original, original]),
        ("base_layers, a logic cell moved by one site", "fail", base + [original, copies.get("moved_cell", "")]),
        ("base_layers, a filler moved by one site", "fail", base + [original, copies.get("moved_filler", "")]),
        ("base_layers, a filler mirrored in place", "fail", base + [original, copies.get("flipped_filler", "")]),
        ("base_layers, a gate moved inside a logic cell", "fail", base + [original, copies.get("edited_master", "")]),
        ("base_layers, a text renamed", "fail", base + [original, copies.get("renamed_text", "")]),
        ("base_layers, an Activ fill box moved", "fail", base + [original, copies.get("moved_activ_fill", "")]),
        ("base_layers, a Metal2 shape moved", "pass", base + [original, copies.get("moved_metal2", "")]),
        ("base_layers, a truncated file", "fail", base + [original, truncated]),
        ("base_layers, a file without base layers", "fail", base + [metal, metal]),
        ("base_layers, a top cell that neither file has", "fail", base + [original, original, "--top", "no_such_cell"]),
        ("gds_layers, table of the base layers and Metal2", "pass",
         layers + ["write", original, "--out", table, "--layers", "base,10/0"]),
        ("gds_layers, the file against its table", "pass", layers + ["compare", original, "--table", table,
                                                                     "--layers", "base,10/0"]),
        ("gds_layers, the file against its table, whole file", "pass",
         layers + ["compare", original, "--table", table, "--layers", "file"]),
        ("gds_layers, a Metal2 shape moved, whole file", "fail",
         layers + ["compare", copies.get("moved_metal2", ""), "--table", table, "--layers", "file"]),
        ("gds_layers, a logic cell moved, base layers", "fail",
         layers + ["compare", copies.get("moved_cell", ""), "--table", table, "--layers", "base"]),
        ("gds_layers, an Activ fill box moved, base layers", "fail",
         layers + ["compare", copies.get("moved_activ_fill", ""), "--table", table, "--layers", "base"]),
        ("gds_layers, a Metal2 shape moved, base layers", "pass",
         layers + ["compare", copies.get("moved_metal2", ""), "--table", table, "--layers", "base"]),
        ("gds_layers, a Metal2 shape moved, Metal2", "fail",
         layers + ["compare", copies.get("moved_metal2", ""), "--table", table, "--layers", "10/0"]),
        ("gds_layers, table of the Activ fill alone", "pass",
         layers + ["write", original, "--out", small_table, "--layers", "1/22"]),
        ("gds_layers, every layer against that table", "fail",
         layers + ["compare", original, "--table", small_table, "--layers", "all"]),
    ]

    # Run every case
    passed = 0
    failed = 0
    for title, expected, command in cases:
        name = re.sub(r"\W+", "_", title).strip("_")
        log_path = os.path.join(arguments.work, name + ".log")
        print(f"  running {title}", flush=True)
        code, last, seconds = run(command, log_path)
        good = (code == 0) == (expected == "pass")
        passed += good
        failed += not good
        print(f"  {'ok' if good else 'FAIL':5} {title}: must {expected}, exit {code} after {seconds:.0f} s, '{last}'",
              flush=True)
    if failed:
        print("base_layers_bad_inputs: FAIL, a case did not give its expected result")
    else:
        print("base_layers_bad_inputs: PASS, every case gave its expected result")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
