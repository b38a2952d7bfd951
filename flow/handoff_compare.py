#!/usr/bin/env python3
# Hand-off release comparison

import argparse
import difflib
import gzip
import hashlib
import json
import os
import re
import sys

from handoff_check import plain, read_verilog

LISTED = 40


class ViewError(Exception):
    """A view that is missing or cannot be read"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases")
    parser.add_argument("--design", required=True)
    parser.add_argument("--base", required=True, help="folder of the earlier release's views")
    parser.add_argument("--views", required=True, help="folder of the later release's views")
    parser.add_argument("--base-name", required=True, help="name of the earlier release")
    parser.add_argument("--name", required=True, help="name of the later release")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="GDS layer map of the kit, for layer names")
    parser.add_argument("--liberty-limit-ps", type=float, default=0.1, help="smallest arc change that is listed")
    parser.add_argument("--only", nargs="+", help="compare these kinds of view alone")
    parser.add_argument("--unchanged", nargs="+", default=[], help="kinds of view that must be identical, or the comparison fails")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def open_view(path, mode="r"):
    """Open a view, reading a gzipped one through gzip."""
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t" if mode == "r" else mode)
    return open(path, mode)


def view_path(folder, file_name):
    """The view in a folder, or its gzipped copy where only that is there."""
    path = os.path.join(folder, file_name)
    if not os.path.isfile(path) and os.path.isfile(path + ".gz"):
        return path + ".gz"
    return path


def sha256(path):
    """Digest of a view's content, after unpacking a gzipped one."""
    digest = hashlib.sha256()
    try:
        with open_view(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except (OSError, EOFError) as error:
        raise ViewError(f"cannot read: {error}") from None
    return digest.hexdigest()


def listed(items, limit=LISTED):
    """Indent a list of lines, cut after a limit with the count left out."""
    items = list(items)
    lines = [f"    {item}" for item in items[:limit]]
    if len(items) > limit:
        lines.append(f"    and {len(items) - limit} more")
    return lines


def joined(names):
    """Names in a sentence, the last after "and"."""
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def counted(parts):
    """Join the parts of a summary whose count is not zero."""
    return ", ".join(f"{count} {text}" for count, text in parts if count)


def text_changes(base_path, path):
    """Differing lines of two text views, or an empty list where they are equal."""
    try:
        base = open_view(base_path).read().splitlines()
        later = open_view(path).read().splitlines()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read: {error}") from None
    if base == later:
        return []
    lines = []
    for line in difflib.unified_diff(base, later, lineterm="", n=0):
        if line.startswith(("---", "+++")):
            continue
        lines.append(line)
    return lines


# Netlists

def compare_netlist(base_path, path, name):
    try:
        base = read_verilog(base_path, name)
        later = read_verilog(path, name)
    except (OSError, ValueError) as error:
        raise ViewError(str(error)) from None
    for netlist, source in ((base, base_path), (later, path)):
        if not netlist["module"] or not netlist["instances"]:
            raise ViewError(f"{source} holds no module {name} with instances")

    lines = []
    ports_added = sorted(set(later["ports"]) - set(base["ports"]))
    ports_removed = sorted(set(base["ports"]) - set(later["ports"]))
    if ports_added or ports_removed:
        lines += ["  Ports added or removed:"] + listed([f"+ {port}" for port in ports_added] + [f"- {port}" for port in ports_removed])
    added = sorted(set(later["instances"]) - set(base["instances"]))
    removed = sorted(set(base["instances"]) - set(later["instances"]))
    if added:
        lines += [f"  Instances added ({len(added)}):"] + listed(f"{inst} ({later['instances'][inst][0]})" for inst in added)
    if removed:
        lines += [f"  Instances removed ({len(removed)}):"] + listed(f"{inst} ({base['instances'][inst][0]})" for inst in removed)

    # Instances kept, on another master or with other connections
    remastered = []
    rewired = []
    for inst in sorted(set(base["instances"]) & set(later["instances"])):
        base_master, base_pins = base["instances"][inst]
        master, pins = later["instances"][inst]
        if base_master != master:
            remastered.append(f"{inst} {base_master} -> {master}")
        changes = [f"{pin} {base_pins.get(pin, '(open)')} -> {pins.get(pin, '(open)')}"
                   for pin in sorted(set(base_pins) | set(pins)) if base_pins.get(pin) != pins.get(pin)]
        if changes:
            rewired.append(f"{inst} ({master}): " + ", ".join(changes))
    if remastered:
        lines += [f"  Instances on another master ({len(remastered)}):"] + listed(remastered)
    if rewired:
        lines += [f"  Instances whose connections changed ({len(rewired)}):"] + listed(rewired)

    # Nets as the connections and assigns name them
    def nets(netlist):
        found = {net for _, pins in netlist["instances"].values() for net in pins.values() if net}
        return found | {net for pair in netlist["assigns"] for net in pair}

    nets_added = sorted(nets(later) - nets(base))
    nets_removed = sorted(nets(base) - nets(later))
    if nets_added:
        lines += [f"  Nets added ({len(nets_added)}):"] + listed(nets_added)
    if nets_removed:
        lines += [f"  Nets removed ({len(nets_removed)}):"] + listed(nets_removed)
    count = len(added) + len(removed) + len(remastered) + len(rewired)
    if count == 0 and not (nets_added or nets_removed or ports_added or ports_removed):
        return "identical", [f"  Identical instances and connections ({len(later['instances'])} instances)."]
    return counted([(len(rewired), "instances rewired"), (len(remastered), "on another master"), (len(added), "added"),
                    (len(removed), "removed"), (len(ports_added) + len(ports_removed), "ports added or removed"),
                    (len(nets_added), "nets added"), (len(nets_removed), "nets removed")]), lines


# Abstract

def read_lef_macro(path, name):
    try:
        text = open_view(path).read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read: {error}") from None
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}", text, re.M | re.S)
    if macro is None:
        raise ViewError(f"{path} has no macro {name}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if size is None:
        raise ViewError(f"{path}: macro {name} has no size")

    def shapes(block):
        found = set()
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                found.add((layer, " ".join(words[1:5])))
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else "", frozenset(shapes(pin_body)))
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    return {"size": size.groups(), "pins": pins, "obstructions": shapes(obstructions.group(1)) if obstructions else set()}


def compare_lef(base_path, path, name):
    base = read_lef_macro(base_path, name)
    later = read_lef_macro(path, name)
    lines = []
    if base["size"] != later["size"]:
        lines.append(f"  Size {' by '.join(base['size'])} -> {' by '.join(later['size'])}")
    added = sorted(set(later["pins"]) - set(base["pins"]))
    removed = sorted(set(base["pins"]) - set(later["pins"]))
    changed = sorted(pin for pin in set(base["pins"]) & set(later["pins"]) if base["pins"][pin] != later["pins"][pin])
    if added or removed:
        lines += ["  Pins added or removed:"] + listed([f"+ {pin}" for pin in added] + [f"- {pin}" for pin in removed])
    if changed:
        lines += [f"  Pins with another direction or other shapes ({len(changed)}):"] + listed(changed)
    gained = sorted(later["obstructions"] - base["obstructions"])
    lost = sorted(base["obstructions"] - later["obstructions"])
    if gained or lost:
        lines += ["  Obstructions added or removed:"] + listed([f"+ {layer} {rect}" for layer, rect in gained]
                                                              + [f"- {layer} {rect}" for layer, rect in lost])
    if not lines:
        return "identical", [f"  Identical size, {len(later['pins'])} pins and {len(later['obstructions'])} obstruction shapes."]
    return f"{len(changed) + len(added) + len(removed)} pins and {len(gained) + len(lost)} obstruction shapes differ", lines


# Timing models

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
          "retaining_rise", "retaining_fall"}


def parse_liberty(path):
    """Read a Liberty file into nested groups of (kind, arguments, attributes, groups)."""
    try:
        text = open_view(path).read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        current = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                values.append(" ".join(current))
                current = []
            else:
                current.append(tokens[position].strip('"'))
            position += 1
        if position >= len(tokens):
            raise ViewError(f"{path}: unclosed argument list")
        values.append(" ".join(current))
        position += 1
        return [value for value in values if value != ""]

    def group_body():
        nonlocal position
        attributes = []
        groups = []
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return attributes, groups
            if word == ";":
                position += 1
                continue
            position += 1
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                start = position + 1
                while position < len(tokens) and tokens[position] != ";":
                    position += 1
                attributes.append((word, " ".join(token.strip('"') for token in tokens[start:position])))
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    groups.append((word, values, inner_attributes, inner_groups))
                else:
                    attributes.append((word, values))
            else:
                raise ViewError(f"{path}: unexpected '{word}' before '{following}'")
        raise ViewError(f"{path}: file ends inside a group")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ViewError(f"{path} does not start with a library group")
    position = 1
    name = arguments()
    if tokens[position:position + 1] != ["{"]:
        raise ViewError(f"{path}: library group has no body")
    position += 1
    attributes, groups = group_body()
    return ("library", name, attributes, groups)


def numbers(text, path):
    try:
        return tuple(float(value) for value in re.split(r"[\s,]+", text.strip()) if value)
    except ValueError:
        raise ViewError(f"{path}: '{text[:60]}' is not a list of numbers") from None


def liberty_arcs(path):
    """Tables of each timing arc and attributes of each pin, with the time unit in ps."""
    library = parse_liberty(path)
    _, _, attributes, groups = library
    unit = dict(attribute for attribute in attributes if isinstance(attribute[1], str)).get("time_unit", "")
    scale = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}.get(unit.replace(" ", ""))
    if scale is None:
        raise ViewError(f"{path}: time unit '{unit}' is not known")
    templates = {}
    for kind, arguments, template_attributes, _ in groups:
        if kind == "lu_table_template":
            indexes = {key: numbers(value[0], path) for key, value in template_attributes if key.startswith("index_")}
            templates[arguments[0]] = indexes
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")

    pins = {}

    def collect(group):
        for inner in group[3]:
            if inner[0] == "pin":
                pins[inner[1][0]] = inner
            elif inner[0] == "bus":
                collect(inner)

    collect(cells[0])
    if not pins:
        raise ViewError(f"{path}: the cell has no pins")
    arcs = {}
    pin_attributes = {}
    for pin, (_, _, attributes, timing_groups) in pins.items():
        pin_attributes[pin] = {key: value for key, value in attributes if isinstance(value, str)}
        seen = {}
        for kind, _, timing_attributes, tables in timing_groups:
            if kind != "timing":
                continue
            settings = {key: value for key, value in timing_attributes if isinstance(value, str)}
            head = (pin, settings.get("related_pin", ""), settings.get("timing_type", "combinational"),
                    settings.get("timing_sense", ""), settings.get("sdf_cond", ""), settings.get("when", ""))
            seen[head] = seen.get(head, 0) + 1
            key = head + (seen[head],)
            arcs[key] = {}
            for table, arguments, table_attributes, _ in tables:
                if table not in TABLES:
                    continue
                indexes = dict(templates.get(arguments[0], {})) if arguments else {}
                values = None
                for attribute, value in table_attributes:
                    if attribute.startswith("index_"):
                        indexes[attribute] = numbers(value[0], path)
                    elif attribute == "values":
                        values = numbers(",".join(value), path)
                if values is None:
                    raise ViewError(f"{path}: {table} of {pin} from {head[1]} has no values")
                arcs[key][table] = (tuple(sorted(indexes.items())), values)
    return scale, arcs, pin_attributes


def arc_name(key):
    pin, related, timing_type, sense, condition, when, occurrence = key
    name = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        name += f" {sense}"
    if condition:
        name += f" (sdf_cond {condition})"
    if when:
        name += f" (when {when})"
    if occurrence > 1:
        name += f" #{occurrence}"
    return name


def compare_liberty(base_path, path, limit_ps):
    if sha256(base_path) == sha256(path):
        liberty_arcs(path)
        return "identical", ["  Identical."]
    base_scale, base_arcs, base_pins = liberty_arcs(base_path)
    scale, arcs, pins = liberty_arcs(path)
    if base_scale != scale:
        raise ViewError(f"{path}: time unit differs from {base_path}")
    lines = []
    added = sorted(set(arcs) - set(base_arcs))
    removed = sorted(set(base_arcs) - set(arcs))
    if added:
        lines += [f"  Arcs added ({len(added)}):"] + listed(arc_name(key) for key in added)
    if removed:
        lines += [f"  Arcs removed ({len(removed)}):"] + listed(arc_name(key) for key in removed)

    # Largest change of each arc's tables, in ps
    changed = []
    smaller = 0
    for key in sorted(set(arcs) & set(base_arcs)):
        worst = 0.0
        where = ""
        for table in sorted(set(arcs[key]) | set(base_arcs[key])):
            if table not in arcs[key] or table not in base_arcs[key]:
                worst, where = float("inf"), f"{table} only in one release"
                break
            base_indexes, base_values = base_arcs[key][table]
            indexes, values = arcs[key][table]
            if len(values) != len(base_values):
                worst, where = float("inf"), f"{table} has {len(base_values)} -> {len(values)} values"
                break
            for index, (old, new) in enumerate(zip(base_values, values)):
                change = (new - old) * scale
                if abs(change) > abs(worst):
                    worst, where = change, f"{table} value {index + 1} {old:g} -> {new:g}"
            if indexes != base_indexes and not where:
                where = f"{table} on other table indexes"
        if abs(worst) > limit_ps:
            changed.append((abs(worst), f"{arc_name(key)}: {worst:+.2f} ps, {where}"
                            if worst != float("inf") else f"{arc_name(key)}: {where}"))
        elif worst != 0.0:
            smaller += 1
    changed.sort(key=lambda item: -item[0])
    if changed:
        lines += [f"  Arcs changed by more than {limit_ps:g} ps ({len(changed)}), largest first:"] + listed(text for _, text in changed)
    pin_changes = []
    for pin in sorted(set(pins) & set(base_pins)):
        differing = [f"{key} {base_pins[pin].get(key, '-')} -> {pins[pin].get(key, '-')}"
                     for key in sorted(set(pins[pin]) | set(base_pins[pin])) if pins[pin].get(key) != base_pins[pin].get(key)]
        if differing:
            pin_changes.append(f"{pin}: " + ", ".join(differing))
    if pin_changes:
        lines += [f"  Pins with other attributes ({len(pin_changes)}):"] + listed(pin_changes)
    if set(pins) != set(base_pins):
        lines += ["  Pins added or removed:"] + listed([f"+ {pin}" for pin in sorted(set(pins) - set(base_pins))]
                                                       + [f"- {pin}" for pin in sorted(set(base_pins) - set(pins))])
    if smaller:
        lines.append(f"  {smaller} further arcs changed by {limit_ps:g} ps or less.")
    if not lines:
        lines = ["  Same arcs and values; the files differ only in their layout of the text."]
    if not (added or removed or changed or pin_changes or set(pins) != set(base_pins)):
        return f"no arc changed by more than {limit_ps:g} ps", lines
    return counted([(len(changed), f"arcs changed by more than {limit_ps:g} ps"), (len(added), "arcs added"),
                    (len(removed), "arcs removed"), (len(pin_changes), "pins with other attributes"),
                    (len(set(pins) ^ set(base_pins)), "pins added or removed")]), lines


# Parasitics

def read_spef(path):
    """Total capacitance, digests of the connections, capacitances and resistors, and their counts, of each net
    under plain names"""
    names = {}
    nets = {}
    section = None

    # Put each mapped name, such as *280969 in *280969:X, back in full
    def translate(token):
        key, separator, rest = token.partition(":")
        if key[:1] == "*" and key[1:].isdigit():
            if key not in names:
                raise ViewError(f"{path}: name {key} is not in the name map")
            key = names[key]
        return key + separator + rest

    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read: {error}") from None
    with handle:
        design = None
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ViewError(f"{path}: unparsed line '{line.strip()}'")
                try:
                    total = float(fields[2])
                except ValueError:
                    raise ViewError(f"{path}: unparsed line '{line.strip()}'") from None
                net = translate(fields[1])
                digests = {part: hashlib.sha1() for part in ("*CONN", "*CAP", "*RES")}
                counts = {part: 0 for part in digests}
                part = None
                for body in handle:
                    if body.startswith("*END"):
                        break
                    words = body.split()
                    if not words:
                        continue
                    if len(words) == 1 and words[0] in digests:
                        part = words[0]
                        continue
                    if part is None:
                        raise ViewError(f"{path}: net {net} has '{body.strip()}' before its first section")
                    counts[part] += 1
                    digests[part].update(" ".join(translate(word) for word in words).encode() + b"\n")
                else:
                    raise ViewError(f"{path}: net {net} has no *END")
                nets[net] = {"total": total, "counts": counts,
                             "digests": {part: digest.hexdigest() for part, digest in digests.items()}}
                continue
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) != 2:
                    raise ViewError(f"{path}: unparsed name map line '{line.strip()}'")
                names[words[0]] = plain(words[1])
    if design is None or not nets:
        raise ViewError(f"{path} holds no design or no nets")
    return nets


def compare_spef(base_path, path):
    if sha256(base_path) == sha256(path):
        nets = read_spef(path)
        return "identical", [f"  Identical ({len(nets)} nets)."]
    base = read_spef(base_path)
    later = read_spef(path)
    lines = []
    added = sorted(set(later) - set(base))
    removed = sorted(set(base) - set(later))
    if added:
        lines += [f"  Nets added ({len(added)}):"] + listed(f"{net} {1000 * later[net]['total']:.3f} fF" for net in added)
    if removed:
        lines += [f"  Nets removed ({len(removed)}):"] + listed(f"{net} {1000 * base[net]['total']:.3f} fF" for net in removed)

    # Nets with other connections or resistors, then nets whose capacitances alone changed, such as coupling to a new wire
    def change(net):
        return f"{net} {1000 * base[net]['total']:.3f} -> {1000 * later[net]['total']:.3f} fF"

    kept = sorted(set(base) & set(later), key=lambda net: -abs(later[net]["total"] - base[net]["total"]))
    rewired = [net for net in kept if any(base[net]["digests"][part] != later[net]["digests"][part] for part in ("*CONN", "*RES"))]
    coupled = [net for net in kept if net not in set(rewired) and base[net] != later[net]]
    if rewired:
        lines += [f"  Nets with other connections or resistors ({len(rewired)}), largest change of capacitance first:"] + listed(
            f"{change(net)}, {base[net]['counts']['*RES']} -> {later[net]['counts']['*RES']} resistors" for net in rewired)
    if coupled:
        lines += [f"  Nets whose capacitances alone changed ({len(coupled)}), largest change first:"] + listed(
            change(net) for net in coupled)
    if not lines:
        return "identical parasitics", ["  Same parasitics on every net; the files differ in their name map or order."]
    return counted([(len(rewired), "nets with other wires"), (len(coupled), "with other capacitance alone"),
                    (len(added), "nets added"), (len(removed), "nets removed")]), lines


# Spare list

def read_spares(path):
    cells = {}
    group = None
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read: {error}") from None
    with handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if words[0] == "group" and len(words) == 7:
                group = words[1]
            elif len(words) == 6 and group:
                cells[words[0]] = {"group": group, "master": words[1], "place": tuple(words[2:5]), "inputs": words[5]}
            else:
                raise ViewError(f"{path}: unparsed line '{line.strip()}'")
    if not cells:
        raise ViewError(f"{path} lists no spare cell")
    return cells


def compare_spares(base_path, path, name):
    base = read_spares(base_path)
    later = read_spares(path)
    used = sorted(cell for cell, value in later.items() if value["inputs"] == "used")
    newly = [cell for cell in used if base.get(cell, {}).get("inputs") != "used"]
    freed = sorted(cell for cell, value in base.items() if value["inputs"] == "used" and later.get(cell, {}).get("inputs") != "used")
    lines = [f"  Spares used in release {name}: {len(used)} of {len(later)} cells."]
    if newly:
        lines += [f"  Spares taken into use ({len(newly)}):"] + listed(
            f"{cell} ({later[cell]['master']}, group {later[cell]['group']}, at {later[cell]['place'][0]} {later[cell]['place'][1]})"
            for cell in newly)
    if freed:
        lines += [f"  Spares no longer used ({len(freed)}):"] + listed(freed)
    others = text_changes(base_path, path)
    moved = [cell for cell in set(base) & set(later) if base[cell]["place"] != later[cell]["place"] or base[cell]["master"] != later[cell]["master"]]
    if set(base) != set(later) or moved:
        lines += ["  Spare cells added, removed, moved or resized:"] + listed(sorted(set(base) ^ set(later)) + sorted(moved))
    if not others:
        return "identical", ["  Identical."] + lines[:1]
    lines += ["  Differing lines:"] + listed(others)
    return f"{len(newly)} spares taken into use", lines


# Layout

def layer_names(path):
    """Names of the layout's layers and purposes, from the kit's layer map."""
    names = {}
    purposes = {"FILL": "fill", "LEFOBS": "obstruction", "PIN": "pin"}
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read the layer map: {error}") from None
    with handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or line.startswith("#") or not words[2].isdigit() or not words[3].isdigit():
                continue
            key = (int(words[2]), int(words[3]))
            if key in names:
                continue
            if words[0] == "NAME":
                names[key] = f"{words[1].split('/')[0]} label"
            elif key[1] == 0:
                names[key] = words[0]
            else:
                names[key] = f"{words[0]} {purposes.get(words[1].split(',')[0], words[1].lower())}"
    if not names:
        raise ViewError(f"{path} names no layer")
    return names


def read_layout(path):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"cannot read: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layout_contents(layout):
    """Digest of each cell's own shapes on each layer, and each cell's placements."""
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    shapes = {}
    placements = {}
    for cell in layout.each_cell():
        for index, key in keys.items():
            own = cell.shapes(index)
            if not own.is_empty():
                text = "\n".join(sorted(str(shape) for shape in own.each()))
                shapes[(cell.name, key)] = hashlib.sha1(text.encode()).hexdigest()
        placed = {}
        for instance in cell.each_inst():
            text = f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans}"
            if instance.is_regular_array():
                text += f" array {instance.na} x {instance.nb} by {instance.a} {instance.b}"
            placed[text] = instance
        placements[cell.name] = placed
    return shapes, placements


def compare_gds(base_path, path, map_path):
    import klayout.db as db
    names = layer_names(map_path)
    if sha256(base_path) == sha256(path):
        read_layout(path)
        return "identical", ["  Identical files."]
    base_layout, base_top = read_layout(base_path)
    layout, top = read_layout(path)
    if base_top.name != top.name:
        raise ViewError(f"{path}: top cell {top.name}, not {base_top.name}")
    base_shapes, base_placements = layout_contents(base_layout)
    shapes, placements = layout_contents(layout)
    dbu = layout.dbu

    # Layers whose own shapes differ in some cell
    differing = {}
    for cell, key in set(base_shapes) | set(shapes):
        if base_shapes.get((cell, key)) != shapes.get((cell, key)):
            differing.setdefault(key, set()).add(cell)

    # Placements added or removed, each marking every layer that its cell holds
    moved = {}
    for cell in set(base_placements) & set(placements):
        gained = [(text, placements[cell][text], layout) for text in set(placements[cell]) - set(base_placements[cell])]
        lost = [(text, base_placements[cell][text], base_layout) for text in set(base_placements[cell]) - set(placements[cell])]
        if gained or lost:
            moved[cell] = (gained, lost)
            for _, instance, source in gained + lost:
                child = source.cell(instance.cell_index)
                for index in source.layer_indexes():
                    if not child.bbox(index).empty():
                        info = source.get_info(index)
                        differing.setdefault((info.layer, info.datatype), set()).add(f"placements of {cell}")

    # Where each layer changed in the top cell: its own shapes, and the boxes of placements that changed
    lines = []
    for key in sorted(differing):
        region = db.Region()
        if top.name in differing[key]:
            base_index = base_layout.find_layer(*key)
            index = layout.find_layer(*key)
            old = db.Region(base_top.shapes(base_index)) if base_index is not None else db.Region()
            new = db.Region(top.shapes(index)) if index is not None else db.Region()
            region += old ^ new
        for _, instance, source in sum(moved.get(top.name, ([], [])), []):
            index = source.find_layer(*key)
            if index is not None:
                box = instance.bbox(index)
                if not box.empty():
                    region.insert(box)
        region.merge()
        text = f"  {names.get(key, 'layer')} ({key[0]}/{key[1]}):"
        if not region.is_empty():
            box = region.bbox()
            text += (f" {region.count()} areas within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                     f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
        elif top.name in differing[key]:
            text += " same geometry in the top cell, with other net names or shape records"
        others = sorted(cell for cell in differing[key] if cell != top.name)
        if others:
            text += ", changed in " + ", ".join(others[:4]) + (f" and {len(others) - 4} more cells" if len(others) > 4 else "")
        lines.append(text)
        areas = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
        lines += listed((f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
                         for box in areas), 6)
    added = sorted(set(placements) - set(base_placements))
    removed = sorted(set(base_placements) - set(placements))
    if added or removed:
        lines += ["  Cells added or removed:"] + listed([f"+ {cell}" for cell in added] + [f"- {cell}" for cell in removed])
    for cell, (gained, lost) in sorted(moved.items()):
        lines += [f"  Placements in {cell}, {len(gained)} added and {len(lost)} removed, at um:"] + listed(
            [f"+ {text}" for text, _, _ in sorted(gained, key=lambda item: item[0])]
            + [f"- {text}" for text, _, _ in sorted(lost, key=lambda item: item[0])], 12)
    if not lines:
        return "same shapes", ["  Same shapes and placements in every cell; the files differ in their order or records."]
    layer_list = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in sorted(differing))
    return f"differs on {len(differing)} layers: {layer_list}", lines


# IR drop and density reports

def read_json(path, kind):
    try:
        report = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        raise ViewError(f"cannot read: {error}") from None
    if not isinstance(report, dict) or report.get("report") != kind:
        raise ViewError(f"{path} holds no {kind} report")
    return report


def ir_figures(report):
    figures = {"power mW": report["power"]["power_mw"]}
    for rail in report["rails"]:
        figures[f"{rail['rail']} worst drop mV"] = rail["worst_mv"]
        figures[f"{rail['rail']} worst drop at 1.25 times mV"] = rail["scaled_mv"]
    return figures


def density_figures(report):
    figures = {}
    for layer in report["density"]["layers"]:
        figures[f"{layer['layer']} lowest window %"] = layer["min_pct"]
        figures[f"{layer['layer']} highest window %"] = layer["max_pct"]
        figures[f"{layer['layer']} largest step points"] = layer["worst_step_points"]
    figures["decap share %"] = report["decap"]["share_pct"]
    figures["spare share %"] = report["spares"]["share_pct"]
    for kind in ("flop", "gate"):
        figures[f"farthest from a spare {kind} um"] = report["spares"]["farthest"][kind]["distance_um"]
    return figures


def compare_report(base_path, path, kind, figures, base_name, name):
    base = read_json(base_path, kind)
    later = read_json(path, kind)
    try:
        base_figures = figures(base)
        later_figures = figures(later)
    except (KeyError, TypeError, IndexError) as error:
        raise ViewError(f"missing figure {error}") from None
    if set(base_figures) != set(later_figures):
        raise ViewError(f"the reports give different figures: {sorted(set(base_figures) ^ set(later_figures))[:4]}")
    lines = [f"  {'figure':40} {base_name:>10} {name:>10} {'change':>9}"]
    changed = 0
    for figure, value in later_figures.items():
        old = base_figures[figure]
        if not all(isinstance(number, (int, float)) for number in (old, value)):
            raise ViewError(f"figure {figure} is not a number")
        changed += old != value
        lines.append(f"  {figure:40} {old:10.3f} {value:10.3f}" + (f" {value - old:+9.3f}" if old != value else ""))
    verdicts = f"verdict {base.get('verdict')} -> {later.get('verdict')}"
    if changed == 0:
        return f"same figures, {verdicts}", lines
    return f"{changed} figures changed, {verdicts}", lines


# Views of a release

def view_list(arguments):
    name = arguments.design
    views = [("GDS", "gds", f"{name}.gds"), ("LEF", "lef", f"{name}.lef"), ("netlist", "netlist", f"{name}.v"),
             ("physical netlist", "physical", f"{name}_physical.v")]
    for corner in arguments.corners:
        for mode in arguments.modes:
            views.append((f"Liberty {mode} {corner}", "liberty", f"{name}_{mode}_{corner}.lib"))
    for corner in arguments.corners:
        views.append((f"SPEF {corner}", "spef", f"{name}_{corner}.spef"))
    views += [("pin table", "pins", f"{name}_pins.txt"), ("spare list", "spares", f"{name}_spares.txt"),
              ("scan chains", "scan", f"{name}_scan.txt")]
    views += [(f"SDC {mode}", "sdc", f"{mode}.sdc") for mode in arguments.modes]
    views += [("IR drop report", "reports", os.path.join("reports", "ir_drop.json")),
              ("density report", "reports", os.path.join("reports", "density.json"))]
    if arguments.only:
        views = [view for view in views if view[1] in arguments.only]
    return views


def compare_view(kind, base_path, path, arguments):
    """Compare one view and return its summary and detail lines."""
    if kind == "gds":
        summary, lines = compare_gds(base_path, path, arguments.layer_map)
    elif kind == "lef":
        summary, lines = compare_lef(base_path, path, arguments.design)
    elif kind in ("netlist", "physical"):
        summary, lines = compare_netlist(base_path, path, arguments.design)
    elif kind == "liberty":
        summary, lines = compare_liberty(base_path, path, arguments.liberty_limit_ps)
    elif kind == "spef":
        summary, lines = compare_spef(base_path, path)
    elif kind == "spares":
        summary, lines = compare_spares(base_path, path, arguments.name)
    elif kind in ("pins", "scan", "sdc"):
        changes = text_changes(base_path, path)
        summary = "identical" if not changes else f"{sum(1 for line in changes if line[:1] in '+-')} lines differ"
        lines = ["  Identical."] if not changes else ["  Differing lines:"] + listed(changes)
    elif path.endswith("ir_drop.json"):
        summary, lines = compare_report(base_path, path, "ir_drop", ir_figures, arguments.base_name, arguments.name)
    else:
        summary, lines = compare_report(base_path, path, "density", density_figures, arguments.base_name, arguments.name)
    return summary, lines


def main():
    arguments = parse_arguments()
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    views = view_list(arguments)
    print(f"handoff compare: {len(views)} views of release {arguments.name} in {arguments.views} "
          f"against release {arguments.base_name} in {arguments.base}")

    # Every view of both releases must be there before any is compared
    missing = [view_path(folder, file_name) for _, _, file_name in views for folder in (arguments.base, arguments.views)
               if not os.path.isfile(view_path(folder, file_name))]
    if missing:
        for path in missing:
            print(f"handoff compare: FAIL, missing {path}")
        return 1

    failures = []
    sections = []
    summary_rows = []
    changed = []
    for label, kind, file_name in views:
        base_path = view_path(arguments.base, file_name)
        path = view_path(arguments.views, file_name)
        try:
            summary, lines = compare_view(kind, base_path, path, arguments)
        except ViewError as error:
            failures.append(f"{label}: {error}")
            print(f"handoff compare: FAIL, {label}: {error}")
            continue
        if kind in arguments.unchanged and summary != "identical":
            changed.append(label)
        print(f"handoff compare: {label}: {summary}")
        summary_rows.append(f"  {label:31} {summary}")
        sections += ["", f"{label} ({file_name})", ""] + lines
    if failures:
        print(f"handoff compare: FAIL, {len(failures)} views could not be compared, no report written")
        return 1

    inputs = [f"  {sha256(view_path(folder, file_name))[:16]}  {view_path(folder, file_name)}"
              for _, _, file_name in views for folder in (arguments.base, arguments.views)]
    kept = [label for label, kind, _ in views if kind in arguments.unchanged]
    if kept:
        verdict = [f"The {joined(kept)} must stay identical to release {arguments.base_name}'s; "
                   + (f"the {joined(changed)} changed." if changed else "they are."), ""]
    else:
        verdict = []
    text = [f"Hand-off changes of {arguments.design} from release {arguments.base_name} to release {arguments.name}",
            f"Written by flow/handoff_compare.py from {arguments.base} (release {arguments.base_name}) and "
            f"{arguments.views} (release {arguments.name})",
            "",
            f"Liberty arcs are listed where a table value moved by more than {arguments.liberty_limit_ps:g} ps.",
            ""] + verdict + [
            "Summary",
            ""] + summary_rows + sections + ["", "Inputs (first 16 digits of each view's SHA-256, a gzipped one unpacked)", ""] + inputs
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"handoff compare: wrote {arguments.report}")
    if changed:
        print(f"handoff compare: FAIL, {joined(changed)} of release {arguments.name} "
              f"{'differs' if len(changed) == 1 else 'differ'} from release {arguments.base_name}, and must not")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
