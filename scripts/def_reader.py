"""DEF, LEF and flow settings readers"""

import os
import re


class CheckError(Exception):
    """A check that cannot run"""


def read_settings(path):
    """Read plain `set NAME VALUE` lines of Tcl settings files.

    PATH is a file, a folder of files, or folders separated by ':', as the flow's FLOW_SETTINGS, whose later
    settings stand over the earlier ones."""
    settings = {}
    for part in path.split(":"):
        if not os.path.exists(part):
            raise CheckError(f"missing settings {part}")
        if os.path.isdir(part):
            names = sorted(os.listdir(part))
            text = "".join(open(os.path.join(part, name)).read() for name in names if name.endswith(".tcl"))
        else:
            text = open(part).read()
        for match in re.finditer(r"^set (\w+) ", text, re.M):
            name, start = match.group(1), match.end()
            if text.startswith("{", start):
                # Take a braced value up to its own closing brace
                depth, end = 0, start
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                if depth != 0:
                    raise CheckError(f"unbalanced braces in the value of {name} in {part}")
                settings[name] = text[start + 1:end]
            else:
                settings[name] = re.match(r"\S*", text[start:]).group(0)
    return settings


def read_def(path):
    """Read the parts of a DEF that the checks use."""
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "ROW":
                    design["rows"].append({
                        "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                        "count": int(words[7]), "step": int(words[11]),
                    })
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = []
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF {path} has no {key}")
    return design


def parse_statement(design, section, words):
    """Store one DEF statement of a section."""
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        component = {"master": master, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"name": words[1], "net": None, "layer": None, "status": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["status"] = word
                pin["x"] = int(words[index + 2])
                pin["y"] = int(words[index + 3])
        design["pins"][pin["name"]] = pin
    elif section == "NETS":
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
    elif section == "SPECIALNETS":
        segments = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                segments.append([words[index + 1], 0])
            elif word == "(" and segments:
                segments[-1][1] += 1
        for layer, points in segments:
            if points >= 2:
                design["special_layers"].add(layer)


def read_lef_sizes(paths):
    """Read each macro's size from LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def kit_lefs(settings):
    """List the LEF files that the flow reads."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    paths = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for master in settings["sram_masters"].split():
        paths.append(os.path.join(sram, "lef", master + ".lef"))
    return paths


SPARE_OUTPUTS = ("Y", "X", "Q")


def spare_group(instance):
    """Group of a spare cell, such as spare_g12 for spare_g12_flop0."""
    return instance.rsplit("_", 1)[0]


def used_spares(design, prefix="spare_"):
    """Names of spare cells whose output drives a net beyond their own group, taken by a change."""
    used = set()
    for connections in design["nets"].values():
        for instance, pin in connections:
            if not instance.startswith(prefix) or pin not in SPARE_OUTPUTS:
                continue
            # The first flop holds its group's clock gate shut, which leaves it free
            group = spare_group(instance)
            others = [other for other, _ in connections if other != instance]
            if not others or any(spare_group(other) != group for other in others):
                used.add(instance)
    return used

