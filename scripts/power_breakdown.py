#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SPLIT = ("internal_w", "switching_w", "leakage_w")
REPORT_FIGURES = (("total_w", "power_mw"), ("internal_w", "internal_power_mw"),
                  ("switching_w", "switching_power_mw"), ("leakage_w", "leakage_power_mw"))
TOLERANCE = 0.001
TOTAL_ROWS = ("SRAM macros", "clock tree buffers", "clock gates", "registers", "spare flops", "spare clock gates", "logic",
              "inserted rebuffer", "inserted load_slew", "inserted fanout", "inserted hold", "inserted input",
              "inserted output", "inserted max_cap", "inserted port_buffer", "inserted sram_out_buffer",
              "synthesis buffers", "tie cells", "spare gates", "fill", "decap", "tap", "antenna")

# Instance names
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)((?:\.[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])*)*)(\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_)?$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"^spare_g\d+_(flop\d+|gate\d+|tie|clockgate)$")
INFERRED_GATE_NAME = re.compile(r"^clockgate\$_\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)_[A-Za-z0-9_]+$")
PHYSICAL_NAME = re.compile(r"^(FILLER|DECAP|ANTENNA|TAP|PHY)_\d+(_\d+)*$")
LAYOUT_NAME = re.compile(r"^(rebuffer|load_slew|fanout|hold|input|output|max_cap|port_buffer|sram_out_buffer|remap)\d+(_\d+)*$")
PHYSICAL_CELLS = (("fill", re.compile(r"^sg13g2_fill_\d+$")), ("decap", re.compile(r"^sg13g2_decap_\d+$")),
                  ("tap", re.compile(r"tap")), ("antenna", re.compile(r"^sg13g2_antenna")))

# Activity lines
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
BIT_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")

# Netlist and Liberty tokens
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhBDH][0-9a-fA-FxzXZ_]+)|(\[\d+(?::\d+)?\])"
                           r"|([(){},;.=:])|(\s+)|(//[^\n]*|/\*.*?\*/)", re.S)
LIBERTY_TOKEN = re.compile(r'(\s+|\\\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


class BreakdownError(Exception):
    """An input that is missing or cannot be read"""


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing {path}")
    return path


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: '{text}' is not finite")
    return value


# Liberty

def liberty_tokens(path):
    text = open(need(path)).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1) is None:
            tokens.append(match.group(2) or match.group(3) or match.group(4))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise BreakdownError(f"{path} line {line}: cannot read the Liberty here")
    return tokens


def liberty_group(tokens, index, path):
    """Read statements up to the closing brace, returning the group's content and the next index."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if name in "(){}:;,":
            raise BreakdownError(f"{path}: unexpected '{name}' in the Liberty")
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            group["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            arguments = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                content, index = liberty_group(tokens, index + 1, path)
                content["type"] = name
                content["arguments"] = arguments
                group["groups"].append(content)
            else:
                group["complex"][name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise BreakdownError(f"{path}: cannot read the Liberty statement '{name} {following}'")
    return group, index


def liberty_function(text):
    return re.sub(r"\s+", "", text or "")


def read_liberty(path):
    """Collect each cell's pins, their directions and functions, and the cell's kind."""
    tokens = liberty_tokens(path)
    top, _ = liberty_group(tokens, 0, path)
    cells = {}
    for library in top["groups"]:
        if library["type"] != "library":
            raise BreakdownError(f"{path}: a '{library['type']}' group where a library was expected")
        capacitance = library["complex"].get("capacitive_load_unit")
        voltage = library["attributes"].get("voltage_unit")
        if capacitance not in (["1", "pf"], ["1", "ff"]) or voltage != "1V":
            raise BreakdownError(f"{path}: units {capacitance} and {voltage} are not handled")
        energy_unit = 1e-12 if capacitance[1] == "pf" else 1e-15
        for group in library["groups"]:
            if group["type"] != "cell":
                continue
            cell = {"pins": {}, "buses": {}, "kind": "logic", "energy_unit": energy_unit, "group": group}
            types = {child["type"] for child in group["groups"]}
            if "memory" in types:
                cell["kind"] = "macro"
            elif "clock_gating_integrated_cell" in group["attributes"]:
                cell["kind"] = "clock gate"
            elif types & {"ff", "ff_bank"}:
                cell["kind"] = "flop"
            elif types & {"latch", "latch_bank", "statetable"}:
                cell["kind"] = "latch"
            for child in group["groups"]:
                if child["type"] == "pin":
                    for pin in child["arguments"]:
                        cell["pins"][pin] = child["attributes"]
                elif child["type"] == "bus":
                    attributes = dict(child["attributes"])
                    for inner in child["groups"]:
                        if inner["type"] == "pin":
                            for key, value in inner["attributes"].items():
                                attributes.setdefault(key, value)
                    cell["buses"][child["arguments"][0]] = attributes
            inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
            outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
            if cell["kind"] == "logic" and len(outputs) == 1:
                function = liberty_function(cell["pins"][outputs[0]].get("function"))
                if len(inputs) == 1 and function == inputs[0]:
                    cell["kind"] = "buffer"
                elif len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
                    cell["kind"] = "inverter"
                elif not inputs and function in ("0", "1"):
                    cell["kind"] = "tie"
            cells[group["arguments"][0]] = cell
    return cells


def pin_direction(cell, pin):
    base = pin.split("[")[0]
    attributes = cell["pins"].get(pin) or cell["pins"].get(base) or cell["buses"].get(base)
    return attributes.get("direction") if attributes else None


def clock_pin(cell):
    for pin, attributes in cell["pins"].items():
        if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
            return pin
    return None


def marked_pin(cell, attribute):
    for pin, attributes in cell["pins"].items():
        if attributes.get(attribute) == "true":
            return pin
    return None


def access_energy(cell, when):
    """Rise energy of the clock pin under one condition, in joules."""
    pin = clock_pin(cell)
    for child in cell["group"]["groups"]:
        if child["type"] != "pin" or pin not in child["arguments"]:
            continue
        for power in child["groups"]:
            if power["type"] == "internal_power" and liberty_function(power["attributes"].get("when")) == when:
                for table in power["groups"]:
                    if table["type"] == "rise_power":
                        values = table["complex"].get("values", [""])
                        return number(values[0], f"{when} of the clock pin") * cell["energy_unit"]
    raise BreakdownError(f"the Liberty gives no clock pin energy when {when}")


# Sign-off files

def read_power_script(path):
    """Take the Liberty files that the power run read."""
    text = open(need(path)).read()
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]\s*$", text, re.M)
    if not match:
        raise BreakdownError(f"{path}: no 'set ::so::libs [list ...]' line")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_clocks(path):
    """Take the clock ports of the mode's constraints."""
    roots = {}
    for number_, line in enumerate(open(need(path)), start=1):
        if not line.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
        if not name or not port:
            raise BreakdownError(f"{path} line {number_}: cannot read the clock: {line.strip()}")
        roots[port.group(1)] = name.group(1)
    if not roots:
        raise BreakdownError(f"{path}: no create_clock on a port")
    return roots


def read_component_count(path):
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise BreakdownError(f"{path}: no COMPONENTS line")


def read_instances(path, expected):
    """Read the power of each instance."""
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header {header}")
        position = {column: header.index(column) for column in POWER_COLUMNS}
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise BreakdownError(f"{path} line {line_number}: {len(fields)} fields, not {len(header)}: {line.strip()}")
            name = fields[position["instance"]]
            if name in instances:
                raise BreakdownError(f"{path} line {line_number}: {name} a second time")
            row = {"cell": fields[position["cell"]], "line": line_number}
            for column in POWER_COLUMNS[2:]:
                row[column] = number(fields[position[column]], f"{path} line {line_number}")
            # The power tool adds the parts in single precision, so they may differ from the total in the seventh digit.
            parts = sum(row[column] for column in SPLIT)
            if abs(parts - row["total_w"]) > 1e-6 * abs(row["total_w"]) + 1e-18:
                raise BreakdownError(f"{path} line {line_number}: the parts add up to {parts:.6e} W, not {row['total_w']:.6e} W")
            instances[name] = row
    if len(instances) != expected:
        raise BreakdownError(f"{path}: {len(instances)} instances, and the layout holds {expected}")
    return instances


def read_activity(path):
    """Read the toggle rate and duty of each port and pin."""
    activity = {}
    block = 0
    for line_number, line in enumerate(open(need(path)), start=1):
        text = line.rstrip("\n")
        if block:
            block += text.count("{") - text.count("}")
            continue
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        # The closing loop that applies the table is Tcl, read by its braces alone
        if text.startswith("foreach "):
            block = text.count("{") - text.count("}")
            if block <= 0:
                raise BreakdownError(f"{path} line {line_number}: cannot read: {text}")
            continue
        match = ACTIVITY_LINE.match(text)
        if not match:
            raise BreakdownError(f"{path} line {line_number}: cannot read: {text}")
        key = match.group(1)
        if re.search(r"\\[^\[\]$\\\"{} ]", key):
            raise BreakdownError(f"{path} line {line_number}: escape not handled: {text}")
        key = TCL_ESCAPE.sub(r"\1", key)
        rate = number(match.group(2), f"{path} line {line_number}")
        duty = number(match.group(3), f"{path} line {line_number}")
        if rate < 0 or not 0 <= duty <= 1:
            raise BreakdownError(f"{path} line {line_number}: rate {rate} or duty {duty} out of range")
        if key in activity:
            raise BreakdownError(f"{path} line {line_number}: {key} a second time")
        activity[key] = (rate, duty, line_number)
    if block:
        raise BreakdownError(f"{path}: the closing loop has no closing brace")
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def verilog_tokens(path):
    text = open(need(path)).read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1) is not None or match.group(2) is not None:
            tokens.append(("name", match.group(1) if match.group(1) is not None else match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("constant", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("index", match.group(4)))
        elif match.group(5) is not None:
            tokens.append(("mark", match.group(5)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise BreakdownError(f"{path} line {line}: cannot read the netlist here")
    tokens.append(("end", ""))
    return tokens


def read_netlist(path):
    """Read the ports, instances and assignments of a flat netlist."""
    tokens = verilog_tokens(path)
    index = 0

    def take(kind, value=None):
        nonlocal index
        token = tokens[index]
        if token[0] != kind or (value is not None and token[1] != value):
            raise BreakdownError(f"{path}: '{value or kind}' expected, found '{token[1]}'")
        index += 1
        return token[1]

    def net_list():
        nonlocal index
        token = tokens[index]
        if token[0] == "name":
            index += 1
            if tokens[index][0] == "index":
                index += 1
                return [token[1] + tokens[index - 1][1]]
            return [token[1]]
        if token[0] == "constant":
            index += 1
            return ["'" + token[1]]
        if token == ("mark", "{"):
            index += 1
            nets = net_list()
            while tokens[index] == ("mark", ","):
                index += 1
                nets += net_list()
            take("mark", "}")
            return nets
        raise BreakdownError(f"{path}: a net expected, found '{token[1]}'")

    take("name", "module")
    top = take("name")
    while tokens[index] != ("mark", ";"):
        index += 1
    index += 1
    ports = {}
    instances = {}
    assigns = []
    while tokens[index] != ("name", "endmodule"):
        word = take("name")
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[index][0] == "index":
                width = tokens[index][1]
                index += 1
            name = take("name")
            take("mark", ";")
            if word != "wire":
                bounds = [int(value) for value in width[1:-1].split(":")] if width else None
                bits = [name] if not bounds else [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
                for bit in bits:
                    ports[bit] = word
        elif word == "assign":
            target = net_list()
            take("mark", "=")
            source = net_list()
            take("mark", ";")
            if len(target) != len(source):
                raise BreakdownError(f"{path}: assignment of {len(source)} bits to {len(target)}")
            assigns.extend(zip(target, source))
        else:
            name = take("name")
            take("mark", "(")
            pins = {}
            while tokens[index] != ("mark", ")"):
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                pins[pin] = [] if tokens[index] == ("mark", ")") else net_list()
                take("mark", ")")
                if tokens[index] == ("mark", ","):
                    index += 1
            take("mark", ")")
            take("mark", ";")
            if name in instances:
                raise BreakdownError(f"{path}: instance {name} a second time")
            instances[name] = (word, pins)
    index += 1
    if tokens[index][0] != "end":
        raise BreakdownError(f"{path}: more than one module; the netlist must be flat")
    return top, ports, instances, assigns


# Tables

def milliwatts(watts):
    return f"{watts * 1e3:.3f}".replace("-0.000", "0.000")


def microwatts(watts):
    return f"{watts * 1e6:.2f}".replace("-0.00", "0.00")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "--"


def rst_table(title, headers, rows, note=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines.append(rule)
    lines.append(" ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def write_csv(folder, name, headers, rows):
    with open(os.path.join(folder, name), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(headers)
        writer.writerows(rows)


def power_sum(rows):
    total = {column: 0.0 for column in SPLIT + ("total_w",)}
    for row in rows:
        for column in total:
            total[column] += row[column]
    return total


# Analysis

class Design:
    """The netlist joined with the Liberty, the power rows and the activity."""

    def __init__(self, cells, ports, instances, assigns, power, activity):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.power = power
        self.activity = activity
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = set()
        for name, (cell_name, pins) in instances.items():
            if name not in power:
                raise BreakdownError(f"netlist instance {name} has no power row")
            if power[name]["cell"] != cell_name:
                raise BreakdownError(f"{name} is a {cell_name} in the netlist and a {power[name]['cell']} in the power rows")
            cell = cells.get(cell_name)
            if cell is None:
                raise BreakdownError(f"no Liberty cell {cell_name} (instance {name})")
            for pin, nets in pins.items():
                direction = pin_direction(cell, pin)
                if direction is None:
                    raise BreakdownError(f"{cell_name} has no pin {pin} (instance {name})")
                width = len(nets)
                for bit, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - bit}]"
                    if net.startswith("'"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in ports.items():
            if direction == "input":
                self.driver.setdefault(port, (None, port))
            else:
                self.port_loads.add(port)
        for target, source in assigns:
            if ports.get(target) != "output":
                raise BreakdownError(f"assignment to {target}, which is no output port")
            self.port_loads.add(source)

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin) or []
        if len(nets) != 1:
            return None
        return nets[0]

    def output_nets(self, name):
        cell = self.cell(name)
        return [net for pin, nets in self.instances[name][1].items() if pin_direction(cell, pin) == "output"
                for net in nets if not net.startswith("'")]

    def net_activity(self, net):
        """Take a net's activity from its driving pin or port."""
        if net is None or net not in self.driver:
            raise BreakdownError(f"net {net} has no driver")
        instance, pin = self.driver[net]
        key = pin if instance is None else f"{instance}.{pin}"
        if key not in self.activity:
            raise BreakdownError(f"no activity for {key}, the driver of net {net}")
        return self.activity[key][:2]


def check_activity_names(activity, ports, power, cells, path):
    for key, (_, _, line_number) in activity.items():
        if "." not in key:
            if key not in ports or not BIT_NAME.match(key):
                raise BreakdownError(f"{path} line {line_number}: no port {key}")
            continue
        instance, pin = key.rsplit(".", 1)
        row = power.get(instance)
        if row is None or not BIT_NAME.match(pin):
            raise BreakdownError(f"{path} line {line_number}: no instance pin {key}")
        cell = cells.get(row["cell"])
        if cell is None or pin_direction(cell, pin) is None:
            raise BreakdownError(f"{path} line {line_number}: {row['cell']} has no pin {pin}")


def classify(name, row, cells):
    """Put one instance in its row of the total table, with its unit."""
    cell_name = row["cell"]
    for category, pattern in PHYSICAL_CELLS:
        if pattern.search(cell_name):
            if not PHYSICAL_NAME.match(name):
                raise BreakdownError(f"cannot read the name of {cell_name} {name}")
            return category, None
    cell = cells.get(cell_name)
    if cell is None:
        raise BreakdownError(f"no Liberty cell {cell_name} (instance {name})")
    kind = cell["kind"]
    if SPARE_NAME.match(name):
        if kind == "clock gate":
            return "spare clock gates", "spares"
        return ("spare flops" if kind == "flop" else "spare gates"), "spares"
    if INFERRED_GATE_NAME.match(name):
        if kind != "clock gate":
            raise BreakdownError(f"{kind} {name} has the name of an inferred clock gate")
        return "clock gates", "inferred"
    if CLOCK_TREE_NAME.match(name):
        if kind not in ("buffer", "inverter"):
            raise BreakdownError(f"clock tree instance {name} is a {cell_name}, no buffer or inverter")
        return "clock tree buffers", None
    match = LAYOUT_NAME.match(name)
    if match:
        # Repair copies a tie cell under the name of the buffer that it splits
        if kind == "tie":
            return "tie cells", None
        if kind not in ("logic", "buffer", "inverter"):
            raise BreakdownError(f"{kind} {name} has the name of a cell added by the layout")
        if match.group(1) == "remap":
            return "logic", None
        return "inserted " + match.group(1), None
    if SYNTHESIS_NAME.match(name):
        if kind == "tie":
            return "tie cells", None
        if kind == "buffer":
            return "synthesis buffers", None
        if kind in ("flop", "latch", "clock gate", "macro"):
            raise BreakdownError(f"{kind} {name} has no name of its own")
        return "logic", None
    match = UNIT_NAME.match(name)
    if not match:
        raise BreakdownError(f"cannot read the instance name {name} ({cell_name})")
    unit = match.group(1)
    if kind == "macro":
        return "SRAM macros", unit
    if kind == "clock gate":
        return "clock gates", unit
    if kind == "flop":
        return "registers", unit
    if kind == "latch":
        raise BreakdownError(f"latch {name} is not handled")
    if kind == "tie":
        return "tie cells", unit
    return "logic", unit


def register_group(name):
    """Strip the synthesis suffix and the bit indices, and show the indices inside the name as [*]."""
    match = UNIT_NAME.match(name)
    path = match.group(1) + match.group(2)
    path = re.sub(r"(\[\d+\])+$", "", path)
    return re.sub(r"\[\d+\]", "[*]", path)


def trace_clocks(design, roots):
    """Walk each clock from its port through buffers, inverters and gates to its sinks."""
    clock_nets = {}
    tree = set()
    gates = {}
    sinks = {}
    other = []
    for port, clock in roots.items():
        if port not in design.ports:
            raise BreakdownError(f"clock port {port} is not in the netlist")
        pending = [(port, None)]
        while pending:
            net, gate = pending.pop()
            if net in clock_nets:
                if clock_nets[net] != (port, gate):
                    raise BreakdownError(f"clock net {net} is reached from two roots or gates")
                continue
            clock_nets[net] = (port, gate)
            for name, pin in design.loads.get(net, []):
                cell = design.cell(name)
                kind = cell["kind"]
                if kind in ("buffer", "inverter"):
                    tree.add(name)
                    pending += [(out, gate) for out in design.output_nets(name)]
                elif kind == "clock gate" and pin == marked_pin(cell, "clock_gate_clock_pin"):
                    gates[name] = (port, gate, net)
                    pending += [(out, name) for out in design.output_nets(name)]
                elif kind in ("flop", "macro") and pin == clock_pin(cell):
                    sinks[name] = (port, gate, net)
                else:
                    other.append((name, pin, net))
    return clock_nets, tree, gates, sinks, other


def fanout_units(design, unit_of):
    """Share each net's endpoints among the units, through every cell that is neither register nor macro."""
    shares = {}
    state = {}

    def endpoint(name):
        kind = design.cell(name)["kind"]
        return kind in ("flop", "macro", "clock gate", "latch")

    def evaluate(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in shares:
                continue
            if not expanded:
                if state.get(net) == "open":
                    raise BreakdownError(f"combinational loop through net {net}")
                state[net] = "open"
                stack.append((net, True))
                for name, _ in design.loads.get(net, []):
                    if not endpoint(name):
                        for out in design.output_nets(name):
                            if out not in shares:
                                stack.append((out, False))
                continue
            total = collections.Counter()
            count = 0
            for name, _ in design.loads.get(net, []):
                if endpoint(name):
                    total[unit_of(name)] += 1.0
                    count += 1
                    continue
                outputs = design.output_nets(name)
                if not outputs:
                    continue
                part = shares[outputs[0]]
                if part:
                    for unit, value in part.items():
                        total[unit] += value
                    count += 1
            if net in design.port_loads:
                total["ports"] += 1.0
                count += 1
            shares[net] = {unit: value / count for unit, value in total.items()} if count else {}
            state[net] = "closed"

    def lookup(net):
        if net not in shares:
            evaluate(net)
        return shares[net]

    return lookup


def read_inputs(folder):
    """Read the power run's files and join them into one design."""
    power_dir = os.path.join(folder, "power")
    paths = {
        "instances": os.path.join(power_dir, "instances.tsv"),
        "script": os.path.join(power_dir, "power.tcl"),
        "mode": os.path.join(power_dir, "mode.sdc"),
        "activity": os.path.join(folder, "activity", "activity.tcl"),
        "netlist": os.path.join(folder, "layout", "final.v"),
        "def": os.path.join(folder, "layout", "final.def"),
        "report": os.path.join(folder, "report.json"),
    }
    for path in paths.values():
        need(path)

    progress(f"reading {paths['script']} for the Liberty files")
    cells = {}
    for path in read_power_script(paths["script"]):
        progress(f"reading Liberty {path}")
        cells.update(read_liberty(path))
    roots = read_clocks(paths["mode"])
    progress(f"clocks {', '.join(f'{clock} on port {port}' for port, clock in roots.items())}")
    components = read_component_count(paths["def"])
    progress(f"reading {paths['instances']} ({components} components in the final DEF)")
    power = read_instances(paths["instances"], components)
    progress(f"reading {paths['activity']}")
    activity = read_activity(paths["activity"])
    progress(f"reading {paths['netlist']}")
    top, ports, netlist, assigns = read_netlist(paths["netlist"])
    progress(f"{top}: {len(netlist)} instances, {len(ports)} port bits, {len(activity)} activity entries")
    check_activity_names(activity, ports, power, cells, paths["activity"])
    design = Design(cells, ports, netlist, assigns, power, activity)
    figures = json.load(open(paths["report"])).get("figures", {})
    return paths, design, roots, figures


class Breakdown:
    """Every instance sorted into its row, with the clock, register, SRAM and unit figures."""

    def __init__(self, design, roots, reference_clock, given_pin_cost=None):
        self.given_pin_cost = given_pin_cost
        self.design = design
        self.power = design.power
        self.roots = roots

        # Sort every instance into one row
        progress("sorting instances")
        self.category = {}
        self.unit = {}
        for name, row in self.power.items():
            try:
                row_name, unit = classify(name, row, design.cells)
            except BreakdownError as error:
                raise BreakdownError(f"instances.tsv line {row['line']}: {error}") from None
            if row_name not in TOTAL_ROWS:
                raise BreakdownError(f"no row for {name} ({row_name})")
            if row_name not in ("fill", "decap", "tap", "antenna") and name not in design.instances:
                raise BreakdownError(f"{name} ({row['cell']}) has power but is not in the netlist")
            self.category[name] = row_name
            self.unit[name] = unit
        self.total = power_sum(self.power.values())

        # Trace the clocks
        progress("tracing the clocks")
        if reference_clock not in roots.values():
            raise BreakdownError(f"no clock {reference_clock} in the mode")
        self.reference_clock = reference_clock
        reference_port = next(port for port, clock in roots.items() if clock == reference_clock)
        self.reference_rate = design.net_activity(reference_port)[0]
        if self.reference_rate <= 0:
            raise BreakdownError(f"clock {reference_clock} does not toggle")
        self.clock_nets, traced, self.gates, self.sinks, self.other_clock_loads = trace_clocks(design, roots)
        self.unnamed_tree = traced - set(self.members("clock tree buffers"))
        for name in self.unnamed_tree:
            self.category[name] = "clock tree buffers"
        gate_names = set(self.members("clock gates")) | set(self.members("spare clock gates"))
        if gate_names != set(self.gates):
            raise BreakdownError(f"{len(gate_names ^ set(self.gates))} clock gates are not on a clock path")

        self.price_clock_pin()
        self.find_registers()
        self.find_gates()
        self.find_srams()
        self.share_logic()

    def members(self, row_name):
        return [name for name in self.power if self.category[name] == row_name]

    def rows_sum(self, row_names):
        return power_sum([self.power[name] for name in self.power if self.category[name] in row_names])

    def price_clock_pin(self):
        """Take a flop's clock pin cost at the reference clock's rate from the spare flops, or as given."""
        self.spares = self.members("spare flops")
        if self.given_pin_cost is not None:
            self.pin_cost = self.given_pin_cost
            progress(f"clock pin of a flop at {self.reference_clock}'s rate: {self.pin_cost * 1e6:.3f} uW, as given")
            return
        if not self.spares:
            raise BreakdownError("no spare flops to price a clock pin")
        costs = []
        for name in self.spares:
            if name not in self.sinks:
                raise BreakdownError(f"spare flop {name} has no clock")
            rate = self.design.net_activity(self.sinks[name][2])[0]
            if rate <= 0:
                raise BreakdownError(f"spare flop {name} has a clock that does not toggle; give --clock-pin-uw")
            costs.append(self.power[name]["internal_w"] * self.reference_rate / rate)
        self.pin_cost = sum(costs) / len(costs)
        progress(f"clock pin of a flop at {self.reference_clock}'s rate: {self.pin_cost * 1e6:.3f} uW, the mean "
                 f"internal power of {len(self.spares)} spare flops")

    def find_registers(self):
        self.registers = {}
        for name in self.members("registers"):
            if name not in self.sinks:
                raise BreakdownError(f"register {name} has no clock from a clock port")
            port, gate, net = self.sinks[name]
            clock_rate = self.design.net_activity(net)[0]
            root_rate = self.design.net_activity(port)[0]
            q_rate = 0.0
            for q_net in self.design.output_nets(name):
                q_rate = max(q_rate, self.design.net_activity(q_net)[0])
            self.registers[name] = {
                "unit": self.unit[name], "group": register_group(name), "clock": self.roots[port], "gate": gate,
                "clock_duty": clock_rate / root_rate if root_rate else 0.0,
                "clock_w": self.pin_cost * clock_rate / self.reference_rate,
                "q_per_cycle": q_rate / (root_rate / 2) if root_rate else 0.0,
            }
        self.over = [name for name, entry in self.registers.items() if entry["clock_w"] > self.power[name]["internal_w"]]

    def find_gates(self):
        flops = collections.Counter(entry["gate"] for entry in self.registers.values() if entry["gate"])
        self.gate_rows = []
        for name in sorted(self.gates, key=natural):
            cell = self.design.cell(name)
            port, parent, clock_net = self.gates[name]
            enable = self.design.net(name, marked_pin(cell, "clock_gate_enable_pin"))
            output = self.design.net(name, marked_pin(cell, "clock_gate_out_pin"))
            input_rate = self.design.net_activity(clock_net)[0]
            output_rate = self.design.net_activity(output)[0] if output else 0.0
            self.gate_rows.append({
                "name": name, "unit": self.unit[name], "clock": self.roots[port], "parent": parent or "",
                "enable_duty": self.design.net_activity(enable)[1],
                "clock_share": output_rate / input_rate if input_rate else 0.0,
                "flops": flops[name], **self.power[name]})

    def find_srams(self):
        """Count each macro's reads and writes a cycle from the duties of its enables."""
        self.srams = []
        for name in sorted(self.members("SRAM macros"), key=natural):
            cell = self.design.cell(name)
            duty = {pin: self.design.net_activity(self.design.net(name, pin))[1] for pin in ("A_MEN", "A_WEN", "A_REN")}
            # The wrappers raise write only with enable and drive read as its inverse, so the duties must agree.
            if duty["A_WEN"] > duty["A_MEN"] + 1e-3 or abs(duty["A_REN"] + duty["A_WEN"] - 1) > 1e-3:
                raise BreakdownError(f"{name}: write duty {duty['A_WEN']:.4f}, enable {duty['A_MEN']:.4f}, read "
                                     f"{duty['A_REN']:.4f}; reads and writes cannot be counted from them")
            clock_rate = self.design.net_activity(self.design.net(name, clock_pin(cell)))[0]
            writes = duty["A_WEN"]
            reads = max(duty["A_MEN"] - duty["A_WEN"], 0.0)
            write_energy = access_energy(cell, "A_MEN&A_WEN&!A_REN")
            read_energy = access_energy(cell, "A_MEN&!A_WEN&A_REN")
            self.srams.append({
                "name": name, "cell": self.power[name]["cell"], "duty": duty, "writes": writes, "reads": reads,
                "write_pj": write_energy * 1e12, "read_pj": read_energy * 1e12,
                "counted_w": (writes * write_energy + reads * read_energy) * clock_rate / 2, **self.power[name]})

    def share_logic(self):
        """Give each logic cell and buffer to the unit that holds most of what it drives."""
        progress("sharing combinational cells among units by their fanout")
        lookup = fanout_units(self.design, lambda name: self.unit.get(name) or "?")
        self.cell_unit = {}
        self.split = collections.Counter()
        self.split_power = collections.Counter()
        buffer_rows = [row_name for row_name in TOTAL_ROWS if row_name.startswith("inserted ")] + ["synthesis buffers"]
        for name in self.power:
            if self.category[name] not in ["logic"] + buffer_rows:
                continue
            if self.unit[name]:
                self.cell_unit[name] = self.unit[name]
                continue
            outputs = self.design.output_nets(name)
            shares = lookup(outputs[0]) if outputs else {}
            if not shares:
                self.cell_unit[name] = "no load"
                continue
            unit, value = max(sorted(shares.items()), key=lambda item: item[1])
            self.cell_unit[name] = unit
            if value < 0.999 and self.category[name] == "logic":
                self.split[unit] += 1
                self.split_power[unit] += self.power[name]["total_w"]


# Tables

def power_columns(part):
    return [milliwatts(part[column]) for column in SPLIT + ("total_w",)]


def total_tables(breakdown, figures, paths, folder):
    power = breakdown.power
    total = breakdown.total
    grand = total["total_w"]
    rows = []
    csv_rows = []
    for row_name in TOTAL_ROWS:
        members = breakdown.members(row_name)
        part = power_sum([power[name] for name in members])
        rows.append([row_name, len(members)] + power_columns(part) + [share(part["total_w"], grand)])
        csv_rows.append([row_name, len(members)] + [part[column] for column in SPLIT + ("total_w",)])
    rows.append(["total", len(power)] + power_columns(total) + ["100.0"])
    if sum(row[1] for row in csv_rows) != len(power):
        raise BreakdownError("the rows of the total table do not hold every instance once")
    tables = [rst_table("Total", ["Row", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
                        rows, f"Every instance of {paths['instances']} is in exactly one row.")]
    write_csv(folder, "total.csv", ["row", "instances", "internal_w", "switching_w", "leakage_w", "total_w"], csv_rows)

    rows = []
    for column, figure in REPORT_FIGURES:
        if figure not in figures:
            raise BreakdownError(f"{paths['report']} has no figure {figure}")
        recorded = figures[figure] * 1e-3
        deviation = abs(total[column] - recorded) / recorded if recorded else abs(total[column])
        if deviation > TOLERANCE:
            raise BreakdownError(f"the instances add up to {total[column] * 1e3:.4f} mW of {column[:-2]}, "
                                 f"and the sign-off's {figure} is {recorded * 1e3:.4f} mW")
        rows.append([figure, f"{recorded * 1e3:.4f}", f"{total[column] * 1e3:.4f}", f"{deviation * 100:.4f}"])
    progress(f"instances add up to {grand * 1e3:.3f} mW, the sign-off's total is {figures['power_mw']:.3f} mW")
    groups = {"clock_power_mw": ("clock tree buffers", "clock gates"),
              "sequential_power_mw": ("registers", "spare flops"), "macro_power_mw": ("SRAM macros",)}
    groups["combinational_power_mw"] = [row_name for row_name in TOTAL_ROWS
                                        if not any(row_name in members for members in groups.values())]
    for figure, members in groups.items():
        if figure in figures:
            summed = breakdown.rows_sum(members)["total_w"]
            recorded = figures[figure] * 1e-3
            rows.append([figure, f"{recorded * 1e3:.4f}", f"{summed * 1e3:.4f}",
                         f"{abs(summed - recorded) / recorded * 100:.4f}" if recorded else "--"])
    note = (f"From {paths['report']}. The instance sum must be within {TOLERANCE * 100:.1f}% of each of the first "
            f"four figures. The others are the power tool's own groups, set beside the rows of the total table that "
            f"match them (clock: tree buffers and gates; sequential: registers and spare flops; macro: SRAM macros; "
            f"combinational: the rest); they are shown and not checked.")
    tables.append(rst_table("Sign-off figures", ["Figure", "Sign-off mW", "Instance sum mW", "Deviation %"], rows, note))
    return tables


def sram_table(breakdown, folder):
    srams = breakdown.srams
    rows = []
    for entry in srams:
        rows.append([entry["name"], entry["cell"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                     milliwatts(entry["internal_w"]), milliwatts(entry["switching_w"]), milliwatts(entry["total_w"]),
                     f"{entry['duty']['A_MEN']:.4f}", f"{entry['duty']['A_WEN']:.4f}", f"{entry['writes']:.4f}",
                     f"{entry['reads']:.4f}", milliwatts(entry["counted_w"])])
    part = power_sum(srams)
    rows.append(["all", len(srams), milliwatts(part["internal_w"]), milliwatts(part["switching_w"]),
                 milliwatts(part["total_w"]), "", "", f"{sum(entry['writes'] for entry in srams):.4f}",
                 f"{sum(entry['reads'] for entry in srams):.4f}", milliwatts(sum(entry["counted_w"] for entry in srams))])
    energies = sorted({(entry["cell"], entry["write_pj"], entry["read_pj"]) for entry in srams})
    note = ("Writes a cycle are the duty of the write enable (A_WEN), and reads a cycle the duty of the memory enable "
            "(A_MEN) less that of A_WEN. This holds because the wrappers raise A_WEN only with A_MEN and drive A_REN "
            "as the inverse of A_WEN, and the script fails if the duties contradict it. Counted mW prices these "
            "reads and writes at the clock pin energies of the Liberty (" +
            ", ".join(f"{cell} write {write:.2f} pJ, read {read:.2f} pJ" for cell, write, read in energies) +
            ") and leaves out the other pins.")
    write_csv(folder, "srams.csv", ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "men_duty",
                                    "wen_duty", "ren_duty", "writes_per_cycle", "reads_per_cycle", "write_pj", "read_pj",
                                    "counted_w"],
              [[entry["name"], entry["cell"], entry["internal_w"], entry["switching_w"], entry["leakage_w"],
                entry["total_w"], entry["duty"]["A_MEN"], entry["duty"]["A_WEN"], entry["duty"]["A_REN"],
                entry["writes"], entry["reads"], entry["write_pj"], entry["read_pj"], entry["counted_w"]]
               for entry in srams])
    return [rst_table("SRAM macros", ["Instance", "Macro", "Internal mW", "Switching mW", "Total mW", "A_MEN duty",
                                      "A_WEN duty", "Writes/cycle", "Reads/cycle", "Counted mW"], rows, note)]


def clock_tables(breakdown, folder):
    design = breakdown.design
    power = breakdown.power
    rows = []
    csv_rows = []
    network = 0.0

    def add(label, count, internal, switching, total):
        nonlocal network
        network += total
        rows.append([label, count, milliwatts(internal), milliwatts(switching) if switching is not None else "",
                     milliwatts(total)])
        csv_rows.append([label, count, internal, switching or 0.0, total])

    # Tree buffers by clock, ahead of the gates and behind them
    place = {}
    for name in breakdown.members("clock tree buffers"):
        inputs = [nets[0] for pin, nets in design.instances[name][1].items()
                  if pin_direction(design.cell(name), pin) == "input" and nets]
        place[name] = breakdown.clock_nets.get(inputs[0]) if inputs else None
    for port, clock in breakdown.roots.items():
        for gated, where in ((False, "ahead of the gates"), (True, "behind a gate")):
            part = power_sum([power[name] for name, spot in place.items() if spot and spot[0] == port
                              and bool(spot[1]) == gated])
            count = sum(1 for spot in place.values() if spot and spot[0] == port and bool(spot[1]) == gated)
            add(f"tree buffers, {clock}, {where}", count, part["internal_w"], part["switching_w"], part["total_w"])
    off = [name for name, spot in place.items() if not spot]
    if off:
        part = power_sum([power[name] for name in off])
        add("tree buffers off the clock nets", len(off), part["internal_w"], part["switching_w"], part["total_w"])
    part = power_sum(breakdown.gate_rows)
    add("clock gates", len(breakdown.gate_rows), part["internal_w"], part["switching_w"], part["total_w"])
    pins = sum(entry["clock_w"] for entry in breakdown.registers.values())
    add("register clock pins (estimate)", len(breakdown.registers), pins, None, pins)
    part = power_sum([power[name] for name in breakdown.spares])
    add("spare flops, internal", len(breakdown.spares), part["internal_w"], part["switching_w"], part["internal_w"])
    rows.append(["clock network", "", "", "", milliwatts(network)])
    if breakdown.given_pin_cost is None:
        pin_source = (f"the mean internal power of the {len(breakdown.spares)} spare flops (whose other inputs are "
                      f"tied)")
    else:
        pin_source = "as given, since the spare flops are not clocked here"
    note = (f"Tree buffers are the instances named clkbuf or clkload and every buffer or inverter on a net reached "
            f"from a clock port ({len(breakdown.unnamed_tree)} of them without such a name). The switching power of "
            f"each clock net is charged to its driver. The clock pin of a register is priced at "
            f"{breakdown.pin_cost * 1e6:.3f} uW at the toggle rate of {breakdown.reference_clock} "
            f"({breakdown.reference_rate:.4g}/s), {pin_source}, and scaled by the toggle rate of the register's own "
            f"clock net. This estimate is part of the registers' internal power.")
    tables = [rst_table("Clock network", ["Part", "Instances", "Internal mW", "Switching mW", "Total mW"], rows, note)]
    write_csv(folder, "clock_network.csv", ["part", "instances", "internal_w", "switching_w", "total_w"], csv_rows)

    # Clock gates, by group and one by one
    grouped = collections.defaultdict(list)
    for entry in breakdown.gate_rows:
        grouped[re.sub(r"\[\d+\]", "[*]", entry["name"])].append(entry)
    rows = []
    for group_name, members in sorted(grouped.items(), key=lambda item: (-sum(entry["total_w"] for entry in item[1]),
                                                                         item[0])):
        duties = [entry["enable_duty"] for entry in members]
        clock_shares = [entry["clock_share"] for entry in members]
        rows.append([group_name, members[0]["clock"], len(members), sum(entry["flops"] for entry in members),
                     milliwatts(sum(entry["total_w"] for entry in members)), f"{min(duties):.4f}",
                     f"{sum(duties) / len(duties):.4f}", f"{max(duties):.4f}",
                     f"{sum(clock_shares) / len(clock_shares):.4f}"])
    tables.append(rst_table("Clock gates by group", ["Gates", "Clock", "Count", "Flops", "Power mW", "Enable duty min",
                                                     "Mean", "Max", "GCLK share"], rows,
                            "The enable duty is the duty of a gate's GATE net, and the GCLK share the toggle rate of "
                            "its GCLK net over that of its CLK net. Flops counts the registers behind the gates."))
    rows = [[entry["name"], entry["clock"], entry["flops"], microwatts(entry["total_w"]), f"{entry['enable_duty']:.4f}",
             f"{entry['clock_share']:.4f}"] for entry in breakdown.gate_rows]
    tables.append(rst_table("Clock gates", ["Gate", "Clock", "Flops", "Power uW", "Enable duty", "GCLK share"], rows))
    write_csv(folder, "clock_gates.csv", ["gate", "unit", "clock", "parent_gate", "flops", "internal_w", "switching_w",
                                          "leakage_w", "total_w", "enable_duty", "gclk_share"],
              [[entry["name"], entry["unit"], entry["clock"], entry["parent"], entry["flops"], entry["internal_w"],
                entry["switching_w"], entry["leakage_w"], entry["total_w"], entry["enable_duty"], entry["clock_share"]]
               for entry in breakdown.gate_rows])
    return tables


def register_tables(breakdown, folder, group_count):
    power = breakdown.power
    registers = breakdown.registers
    clock_rows = []
    data_rows = []
    csv_rows = []
    units = sorted({entry["unit"] for entry in registers.values()})
    for unit in units + ["all"]:
        names = [name for name, entry in registers.items() if unit in ("all", entry["unit"])]
        gated = [name for name in names if registers[name]["gate"]]
        part = power_sum([power[name] for name in names])
        clock_w = sum(registers[name]["clock_w"] for name in names)
        gated_w = sum(registers[name]["clock_w"] for name in gated)
        clock_rows.append([unit, len(gated), len(names) - len(gated), milliwatts(part["internal_w"]), milliwatts(gated_w),
                           milliwatts(clock_w - gated_w), milliwatts(clock_w), share(clock_w, part["internal_w"])])
        data_rows.append([unit, len(names), milliwatts(part["total_w"]), milliwatts(clock_w),
                          milliwatts(part["total_w"] - clock_w), milliwatts(part["internal_w"] - clock_w),
                          milliwatts(part["switching_w"]), milliwatts(part["leakage_w"])])
        csv_rows.append([unit, len(gated), len(names) - len(gated), part["internal_w"], part["switching_w"],
                         part["leakage_w"], part["total_w"], gated_w, clock_w, part["total_w"] - clock_w])
    excess = sum(registers[name]["clock_w"] - power[name]["internal_w"] for name in breakdown.over)
    note = (f"A register is gated when a clock gate stands between its clock pin and the clock port. Spare flops are "
            f"left out. The estimate of {len(breakdown.over)} registers is above their whole internal power, by "
            f"{excess * 1e3:.3f} mW in all, because the Liberty's clock pin energy depends on the state of the flop.")
    tables = [rst_table("Register clock pins by unit", ["Unit", "Gated", "Ungated", "Internal mW", "Gated pins mW",
                                                        "Ungated pins mW", "Clock pins mW", "Clock share %"],
                        clock_rows, note)]
    tables.append(rst_table("Register data by unit", ["Unit", "Flops", "Total mW", "Clock pins mW", "Data mW",
                                                      "Data internal mW", "Switching mW", "Leakage mW"], data_rows,
                            "Data is the registers' power less the clock pin estimate."))
    write_csv(folder, "registers_by_unit.csv", ["unit", "gated", "ungated", "internal_w", "switching_w", "leakage_w",
                                                "total_w", "gated_pins_w", "clock_pins_w", "data_w"], csv_rows)

    # Register groups
    groups = collections.defaultdict(list)
    for name, entry in registers.items():
        groups[entry["group"]].append(name)
    group_rows = []
    for group_name, names in groups.items():
        part = power_sum([power[name] for name in names])
        gated = sum(1 for name in names if registers[name]["gate"])
        group_rows.append({
            "group": group_name, "flops": len(names), **part, "clock_w": sum(registers[name]["clock_w"] for name in names),
            "gated": "yes" if gated == len(names) else "no" if not gated else f"{gated} of {len(names)}",
            "clock_duty": sum(registers[name]["clock_duty"] for name in names) / len(names),
            "q_per_cycle": sum(registers[name]["q_per_cycle"] for name in names) / len(names),
            "clock": registers[names[0]]["clock"]})
    group_rows.sort(key=lambda entry: (-entry["total_w"], entry["group"]))
    rows = [[entry["group"], entry["flops"], milliwatts(entry["total_w"]), milliwatts(entry["clock_w"]), entry["gated"],
             f"{entry['clock_duty']:.3f}", f"{entry['q_per_cycle']:.4f}", entry["clock"]]
            for entry in group_rows[:group_count]]
    part = power_sum(group_rows[:group_count])
    note = (f"A group is a register's instance name without its bit indices and synthesis suffix, with the indices "
            f"inside the name shown as [*]. The clock duty is the mean toggle rate of the group's clock nets over "
            f"that of its clock port, and Q toggles the mean toggle rate of its Q nets over the port's clock cycles. "
            f"These {min(group_count, len(group_rows))} of {len(group_rows)} groups draw {milliwatts(part['total_w'])} "
            f"mW of the registers' {milliwatts(breakdown.rows_sum(['registers'])['total_w'])} mW.")
    tables.append(rst_table(f"The {group_count} register groups of most power",
                            ["Group", "Flops", "Power mW", "Clock pins mW", "Gated", "Clock duty", "Q toggles/cycle",
                             "Clock"], rows, note))
    write_csv(folder, "register_groups.csv", ["group", "flops", "internal_w", "switching_w", "leakage_w", "total_w",
                                              "clock_pins_w", "gated", "clock_duty", "q_toggles_per_cycle", "clock"],
              [[entry[key] for key in ("group", "flops", "internal_w", "switching_w", "leakage_w", "total_w", "clock_w",
                                       "gated", "clock_duty", "q_per_cycle", "clock")] for entry in group_rows])
    return tables


def logic_tables(breakdown, folder):
    power = breakdown.power
    rows = []
    csv_rows = []
    logic = [name for name in breakdown.cell_unit if breakdown.category[name] == "logic"]
    for unit in sorted({breakdown.cell_unit[name] for name in logic}):
        part = power_sum([power[name] for name in logic if breakdown.cell_unit[name] == unit])
        count = sum(1 for name in logic if breakdown.cell_unit[name] == unit)
        rows.append([f"logic, {unit}", count] + power_columns(part) +
                    [breakdown.split[unit], milliwatts(breakdown.split_power[unit])])
        csv_rows.append([f"logic {unit}", count] + [part[column] for column in SPLIT + ("total_w",)] +
                        [breakdown.split[unit], breakdown.split_power[unit]])
    for row_name in TOTAL_ROWS[TOTAL_ROWS.index("inserted rebuffer"):]:
        members = breakdown.members(row_name)
        part = power_sum([power[name] for name in members])
        rows.append([row_name, len(members)] + power_columns(part) + ["", ""])
        csv_rows.append([row_name, len(members)] + [part[column] for column in SPLIT + ("total_w",)] + ["", ""])
    note = ("A logic cell named after a unit belongs to it. Any other goes to the unit that holds most of the "
            "registers, macros and clock gates that it drives, each net's endpoints being shared out through the "
            "cells on the way; ports stands for the output ports. Split counts the cells whose endpoints lie in more "
            "than one unit. Inserted rows are the buffers and inverters that the layout added, by name.")
    tables = [rst_table("Combinational logic and other cells", ["Row", "Instances", "Internal mW", "Switching mW",
                                                                "Leakage mW", "Total mW", "Split", "Split mW"],
                        rows, note)]
    write_csv(folder, "combinational.csv", ["row", "instances", "internal_w", "switching_w", "leakage_w", "total_w",
                                            "split_cells", "split_w"], csv_rows)

    # Buffers by unit
    buffers = [name for name in breakdown.cell_unit if breakdown.category[name] != "logic"]
    columns = ["inserted rebuffer", "inserted load_slew"]
    rows = []
    csv_rows = []
    for unit in sorted({breakdown.cell_unit[name] for name in buffers}):
        names = [name for name in buffers if breakdown.cell_unit[name] == unit]
        by_row = collections.Counter()
        for name in names:
            by_row[breakdown.category[name] if breakdown.category[name] in columns else "other"] += power[name]["total_w"]
        part = power_sum([power[name] for name in names])
        rows.append([unit, len(names)] + [milliwatts(by_row[column]) for column in columns + ["other"]] +
                    [milliwatts(part["switching_w"]), milliwatts(part["total_w"])])
        csv_rows.append([unit, len(names)] + [by_row[column] for column in columns + ["other"]] +
                        [part["switching_w"], part["total_w"]])
    tables.append(rst_table("Buffers by unit", ["Unit", "Buffers", "Rebuffer mW", "Load slew mW", "Other mW",
                                                "Switching mW", "Total mW"], rows,
                            "The inserted and synthesis buffers, each given to a unit in the same way as the logic."))
    write_csv(folder, "buffers_by_unit.csv", ["unit", "buffers", "rebuffer_w", "load_slew_w", "other_w", "switching_w",
                                              "total_w"], csv_rows)
    return tables


def write_instances(breakdown, folder):
    with open(os.path.join(folder, "instances.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "row", "unit", "total_w"])
        for name in sorted(breakdown.design.instances):
            unit = breakdown.cell_unit.get(name) or breakdown.unit[name] or ""
            writer.writerow([name, breakdown.power[name]["cell"], breakdown.category[name], unit,
                             breakdown.power[name]["total_w"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of a power run")
    parser.add_argument("--out", required=True, help="folder for the CSV files and the tables")
    parser.add_argument("--clock", default="clk", help="clock whose toggle rate scales the clock pin cost")
    parser.add_argument("--groups", type=int, default=30, help="register groups in the printed table")
    parser.add_argument("--clock-pin-uw", type=float, help="clock pin cost of a flop at the clock's rate, in uW, "
                        "where the spare flops are not clocked")
    args = parser.parse_args()
    try:
        paths, design, roots, figures = read_inputs(args.signoff)
        pin_cost = args.clock_pin_uw * 1e-6 if args.clock_pin_uw is not None else None
        breakdown = Breakdown(design, roots, args.clock, pin_cost)
        progress(f"writing tables and CSV files to {args.out}")
        os.makedirs(args.out, exist_ok=True)
        tables = total_tables(breakdown, figures, paths, args.out)
        tables += sram_table(breakdown, args.out)
        tables += clock_tables(breakdown, args.out)
        tables += register_tables(breakdown, args.out, args.groups)
        tables += logic_tables(breakdown, args.out)
        write_instances(breakdown, args.out)
    except (BreakdownError, OSError, ValueError) as error:
        print(f"power_breakdown: FAIL, {error}", flush=True)
        return 1

    text = "\n".join(tables)
    with open(os.path.join(args.out, "tables.rst"), "w") as handle:
        handle.write(text)
    print()
    print(text)
    if breakdown.other_clock_loads:
        name, pin, net = breakdown.other_clock_loads[0]
        progress(f"{len(breakdown.other_clock_loads)} loads of clock nets are no tree cell, gate, register or macro "
                 f"(first {name}.{pin} on {net})")
    progress(f"done, {breakdown.total['total_w'] * 1e3:.3f} mW in {len(breakdown.power)} instances, "
             f"tables and CSV files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
