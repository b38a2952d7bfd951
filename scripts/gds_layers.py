#!/usr/bin/env python3
# GDS layer checksums

import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

from base_layers import (KIT_LAYERS, CheckError, find_top, flat_counts, is_base, layer_name, read_gds,
                         read_kit_layers, sorted_texts)

HEADER = "layer datatype shapes sha256"


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def update_lines(digest, lines):
    for start in range(0, len(lines), 100000):
        digest.update(("\n".join(lines[start:start + 100000]) + "\n").encode())


def layer_sha256(layout, top, number, datatype, store):
    # Hash the flat merged polygons and then the flat texts, each list sorted
    digest = hashlib.sha256()
    layer = layout.find_layer(number, datatype)
    merged = db.Region(top.begin_shapes_rec(layer), store).merged()
    count = merged.count()
    if count:
        polygons = merged.to_s(count + 1)[1:-1].split(");(")
        polygons.sort()
        update_lines(digest, polygons)
    update_lines(digest, ["text " + line for line in sorted_texts(layout, top, number, datatype)])
    return digest.hexdigest()


def select_layers(choice, available, names):
    chosen = set()
    for word in re.split(r"[,\s]+", choice.strip()):
        match = re.match(r"^(\d+)/(\d+)$", word)
        numbers = [number for number, name in names.items() if name == word]
        if word == "all":
            chosen.update(available)
        elif word == "base":
            chosen.update(pair for pair in available if is_base(pair[0], names))
        elif match:
            chosen.add((int(match.group(1)), int(match.group(2))))
        elif numbers:
            chosen.update(pair for pair in available if pair[0] in numbers)
        else:
            raise CheckError(f"unknown layer {word} in --layers")
    return sorted(chosen)


def measure(path, top_name, choice, kit, threads, known=None):
    names, purposes = kit
    start = time.time()
    print(f"  reading {path}")
    layout = read_gds(path)
    top = find_top(layout, path, top_name)
    counts = flat_counts(layout, top)
    pairs = select_layers(choice, set(counts), names)
    print(f"  {len(counts)} layers under {top.name}, {len(pairs)} chosen by '{choice}' ({time.time() - start:.0f} s)")
    store = db.DeepShapeStore()
    store.threads = threads
    rows = {}
    for number, datatype in pairs:
        if (number, datatype) not in counts:
            continue

        # Skip the checksum of a layer that the table lacks, since it fails anyway
        if known is not None and (number, datatype) not in known:
            rows[(number, datatype)] = (counts[(number, datatype)], None)
            continue
        layer_start = time.time()
        rows[(number, datatype)] = (counts[(number, datatype)], layer_sha256(layout, top, number, datatype, store))
        print(f"  {number:>3}/{datatype:<5} {layer_name(number, datatype, names, purposes):22} "
              f"{counts[(number, datatype)]:>10} shapes ({time.time() - layer_start:.0f} s)", flush=True)
    return top.name, pairs, rows


def write_table(arguments, kit):
    print(f"gds_layers: checksums of {arguments.gds}")
    start = time.time()
    if not os.path.isfile(arguments.gds):
        raise CheckError(f"missing GDS {arguments.gds}")
    size = os.path.getsize(arguments.gds)
    whole = file_sha256(arguments.gds)
    top, pairs, rows = measure(arguments.gds, arguments.top, arguments.layers, kit, arguments.threads)
    if not rows:
        raise CheckError(f"no layer chosen by '{arguments.layers}' has shapes")
    with open(arguments.out, "w") as table:
        table.write(f"# GDS layer checksums, written by scripts/gds_layers.py (layers: {arguments.layers})\n")
        table.write(f"file {os.path.basename(arguments.gds)} {size} {whole}\n")
        table.write(f"top {top}\n")
        table.write(HEADER + "\n")
        for (number, datatype), (count, digest) in sorted(rows.items()):
            table.write(f"{number} {datatype} {count} {digest}\n")
    print(f"gds_layers: wrote {arguments.out}, {len(rows)} layer{'s' if len(rows) > 1 else ''} and the whole file "
          f"({time.time() - start:.0f} s)")
    return 0


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing table {path}")
    whole = None
    top = None
    rows = {}
    header = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "file" and len(words) == 4 and words[2].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[3]):
            whole = (int(words[2]), words[3])
        elif words[0] == "top" and len(words) == 2:
            top = words[1]
        elif line.strip() == HEADER:
            header = True
        elif header and len(words) == 4 and all(word.isdigit() for word in words[:3]) and \
                re.fullmatch(r"[0-9a-f]{64}", words[3]):
            rows[(int(words[0]), int(words[1]))] = (int(words[2]), words[3])
        else:
            raise CheckError(f"{path} line {number} not understood: {line.strip()}")
    if whole is None or top is None or not rows:
        raise CheckError(f"{path} lacks its file line, top line or layer rows")
    return whole, top, rows


def compare_table(arguments, kit):
    names, purposes = kit
    print(f"gds_layers: {arguments.gds} against {arguments.table}, layers '{arguments.layers}'")
    start = time.time()
    whole, table_top, table_rows = read_table(arguments.table)

    # Take an equal file as equal on every layer, and read the layers only to show where a file differs
    if arguments.layers == "file":
        size = os.path.getsize(arguments.gds)
        digest = file_sha256(arguments.gds)
        if (size, digest) == whole:
            print(f"  whole file {size} bytes, sha256 {digest}, same as the table")
            print(f"gds_layers: PASS, the whole file equals the table's ({time.time() - start:.0f} s)")
            return 0
        print(f"  whole file {size} bytes, sha256 {digest}, the table has {whole[0]} bytes, {whole[1]}")
        arguments.layers = "all"
    top, pairs, rows = measure(arguments.gds, arguments.top or table_top, arguments.layers, kit, arguments.threads,
                               set(table_rows))
    wanted = set(pairs) | set(select_layers(arguments.layers, set(table_rows), names))
    if not wanted:
        raise CheckError(f"no layer chosen by '{arguments.layers}' in the table or the GDS")
    differences = []
    if top != table_top:
        differences.append(f"top cell {top}, table {table_top}")
    print(f"  {'layer':9} {'name':22} {'table':>11} {'gds':>11}  result")
    for number, datatype in sorted(wanted):
        expected = table_rows.get((number, datatype))
        found = rows.get((number, datatype))
        if expected is None:
            result = "DIFFERS, not in the table"
        elif found is None:
            result = "DIFFERS, not in the GDS"
        elif expected[0] != found[0]:
            result = "DIFFERS, shape counts"
        elif expected[1] != found[1]:
            result = "DIFFERS, geometry"
        else:
            result = "same"
        if result != "same":
            differences.append(f"{number}/{datatype}")
        print(f"  {number:>3}/{datatype:<5} {layer_name(number, datatype, names, purposes):22} "
              f"{expected[0] if expected else '-':>11} {found[0] if found else '-':>11}  {result}")
    if "all" in re.split(r"[,\s]+", arguments.layers):
        size = os.path.getsize(arguments.gds)
        digest = file_sha256(arguments.gds)
        same = (size, digest) == whole
        print(f"  {'file':9} {'whole file':22} {whole[0]:>11} {size:>11}  {'same' if same else 'DIFFERS, sha256'}")
        if not same:
            differences.append("whole file")
    seconds = time.time() - start
    if differences:
        verb = "differ" if len(differences) > 1 else "differs"
        print(f"gds_layers: FAIL, {', '.join(differences)} {verb} from the table ({seconds:.0f} s)")
        return 1
    print(f"gds_layers: PASS, {len(wanted)} layers the same as the table ({seconds:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check per-layer checksums of a GDS")
    parser.add_argument("mode", choices=["write", "compare"])
    parser.add_argument("gds")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--table", help="table to compare with")
    parser.add_argument("--layers", default="all",
                        help="all, base, file (the whole file, and every layer if it differs), or layer/datatype pairs and kit layer names")
    parser.add_argument("--top", help="top cell, by default the only one or the table's")
    parser.add_argument("--kit-layers", default=KIT_LAYERS, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.mode == "write" and not arguments.out or arguments.mode == "compare" and not arguments.table:
        parser.error("write needs --out, compare needs --table")
    try:
        kit = read_kit_layers(arguments.kit_layers)
        if arguments.mode == "write":
            return write_table(arguments, kit)
        return compare_table(arguments, kit)
    except CheckError as error:
        print(f"gds_layers: FAIL, cannot {arguments.mode}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
