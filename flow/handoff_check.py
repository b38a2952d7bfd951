#!/usr/bin/env python3
# Hand-off view checks

import argparse
import filecmp
import os
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the netlist's net names")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--final-def", required=True, help="final DEF of the flow, under its own names")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--pinorder", required=True, help="north pin order, west to east")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--settings", required=True, help="grid settings, with the spare masters")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "VIEW"),
                        help="a view that must equal its source")
    parser.add_argument("--other", action="append", default=[], help="a file beside the views that is no view")
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def def_statements(path, section):
    # Yield each statement of a DEF section, joined onto one line
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"{section}\s+\d+\s*;", line) is not None
                continue
            if line.startswith(f"END {section}"):
                return
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(parts)
                parts = []


def read_def(path):
    design = {"pins": {}, "supply_ports": {}, "nets": set()}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                left, bottom, right, top = (int(value) for value in match.groups())
                design["die"] = ((right - left) / units, (top - bottom) / units)
                break

    # Signal pins with their direction, supply pins with their number of ports
    for statement in def_statements(path, "PINS"):
        name = plain(statement.split()[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            design["supply_ports"][name] = (use.group(1), max(1, statement.count("+ PORT")))
        else:
            design["pins"][name] = direction

    # Nets with at least two connections, which extraction must cover
    for statement in def_statements(path, "NETS"):
        head = statement.split(" + ")[0]
        name = plain(head.split()[1])
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2:
            design["nets"].add(name)
    return design


def check_lef(path, design, name, failures):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}", text, re.M | re.S)
    if macro is None:
        failures.append(f"LEF: no macro {name}")
        return
    body = macro.group(1)

    # Size equals the die
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    size = (float(match.group(1)), float(match.group(2))) if match else None
    width, height = design["die"]
    if size is None or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        failures.append(f"LEF: size {size} is not the die's {width} x {height}")

    # Signal pins and directions
    pins = {}
    supplies = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        use = re.search(r"USE (\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[pin] = (use.group(1), pin_body.count("PORT\n"))
        else:
            pins[pin] = direction
    missing = sorted(set(design["pins"]) - set(pins))
    extra = sorted(set(pins) - set(design["pins"]))
    turned = sorted(pin for pin in set(pins) & set(design["pins"]) if pins[pin] != design["pins"][pin])
    if missing or extra or turned:
        failures.append(f"LEF: pins missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}")

    # Supply pins as the DEF has them, with the same ports
    if supplies != design["supply_ports"]:
        failures.append(f"LEF: supply pins differ from the DEF's, missing {sorted(set(design['supply_ports']) - set(supplies))[:5]}, "
                        f"extra {sorted(set(supplies) - set(design['supply_ports']))[:5]}")

    # Obstructions on every signal and grid layer
    obstructions = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    layers = set()
    if obstructions:
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)*)", obstructions.group(1)):
            if shapes.strip():
                layers.add(layer)
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
    if not wanted <= layers:
        failures.append(f"LEF: no obstruction on {sorted(wanted - layers)}")
    print(f"handoff check: LEF size {size[0] if size else '?'} x {size[1] if size else '?'} um, {len(pins)} signal pins, supply pins "
          + ", ".join(f"{sum(1 for value in supplies.values() if value[0] == use)} {use.lower()}" for use in ("POWER", "GROUND"))
          + f", obstructions on {len(layers)} layers")


def check_netlist(path, design, name, failures):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(name)} \((.*?)\);", text, re.M | re.S)
    if module is None:
        failures.append(f"netlist: no module {name}")
        return

    # Expand the declared ports to bits
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)
    if ports != set(design["pins"]):
        failures.append(f"netlist: ports differ from the DEF's, missing {sorted(set(design['pins']) - ports)[:5]}, "
                        f"extra {sorted(ports - set(design['pins']))[:5]}")
    supply = re.findall(r"\b(VDD|VSS|VPWR|VGND)\b", text)
    if supply:
        failures.append(f"netlist: names supply {sorted(set(supply))}")
    print(f"handoff check: netlist {len(ports)} ports, no supply pins")


def corner_conditions(corner):
    # Voltage and temperature from a corner name such as fast_1p32V_m40C
    match = re.match(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return voltage, temperature


def check_liberty(path, design, name, mode, corner, failures):
    with open(path) as handle:
        text = handle.read()
    label = f"Liberty {mode} {corner}"
    if not re.search(rf"^library \({re.escape(name)}_{mode}_{corner}\)", text, re.M):
        failures.append(f"{label}: library is not named {name}_{mode}_{corner}")
    if not re.search(rf'cell \("?{re.escape(name)}"?\)', text):
        failures.append(f"{label}: no cell {name}")

    # Conditions of the corner
    voltage, temperature = corner_conditions(corner)
    nominal_voltage = re.search(r"nom_voltage : ([-\d.]+);", text)
    nominal_temperature = re.search(r"nom_temperature : ([-\d.]+);", text)
    if nominal_voltage is None or abs(float(nominal_voltage.group(1)) - voltage) > 1e-6:
        failures.append(f"{label}: nominal voltage is not {voltage}")
    if nominal_temperature is None or abs(float(nominal_temperature.group(1)) - temperature) > 1e-6:
        failures.append(f"{label}: nominal temperature is not {temperature}")

    # Every port, and no other pin
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    if pins != set(design["pins"]):
        failures.append(f"{label}: pins differ from the DEF's, missing {sorted(set(design['pins']) - pins)[:5]}, "
                        f"extra {sorted(pins - set(design['pins']))[:5]}")

    # Clock pins, outputs timed from clk and inputs checked against it
    clocks = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;', text))
    if not {"clk", "ring_clk"} <= clocks:
        failures.append(f"{label}: clock pins are {sorted(clocks)}, not clk and ring_clk")
    arcs = {}
    for related, kind in re.findall(r'related_pin : "([^"]+)";\s*(?:timing_sense : \w+;\s*)?timing_type : (\w+);', text):
        arcs[(related, kind)] = arcs.get((related, kind), 0) + 1
    for kind in ("rising_edge", "setup_rising", "hold_rising"):
        if arcs.get(("clk", kind), 0) == 0:
            failures.append(f"{label}: no {kind} arc from clk")
    print(f"handoff check: {label}, {len(pins)} pins, clocks {sorted(clocks)}, from clk "
          + ", ".join(f"{arcs.get(('clk', kind), 0)} {kind}" for kind in ("rising_edge", "setup_rising", "hold_rising")))
    return text


def check_spef(path, design, name, corner, failures):
    label = f"SPEF {corner}"
    names = {}
    nets = set()
    ports = set()
    section = None
    found_design = None
    total_cap = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                found_design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                nets.add(fields[1])
                total_cap += float(fields[2])
            elif section == "names" and line.startswith("*"):
                key, value = line.split()
                names[key] = plain(value)
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
            elif not line.strip():
                section = None if section == "ports" else section
    if found_design != name:
        failures.append(f"{label}: design is {found_design}, not {name}")
    covered = {names.get(net, plain(net)) for net in nets}
    missing = sorted(design["nets"] - covered)
    if missing:
        failures.append(f"{label}: {len(missing)} connected nets without parasitics, such as {missing[:5]}")
    port_names = {names.get(port, plain(port)) for port in ports}
    if port_names != set(design["pins"]):
        failures.append(f"{label}: ports differ from the DEF's signal pins")
    print(f"handoff check: {label}, {len(covered)} nets for {len(design['nets'])} connected nets, {len(port_names)} ports, "
          f"total capacitance {total_cap:.6g}")
    return total_cap


def setup_extreme(text, pin, clock):
    # Largest setup value of one input pin against a clock in a Liberty text
    block = re.search(rf'pin\("{re.escape(pin)}"\) \{{(.*?)\n    \}}', text, re.S)
    if block is None:
        return None
    values = []
    for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", block.group(1), re.S):
        if f'related_pin : "{clock}";' in timing and "timing_type : setup_rising;" in timing:
            values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", " ".join(re.findall(r'values\((.*?)\);', timing, re.S)))]
    return max(values) if values else None


def check_modes(texts, corners, failures):
    # In shift, scan_mode passes each reset straight to its domain's flops in place of the synchronizers,
    # so a shift model reads the reset's setup later than the functional model of its corner
    for corner in corners:
        if ("func", corner) not in texts or ("shift", corner) not in texts:
            continue
        for pin, clock in (("rst_n", "clk"), ("ring_rst_n", "ring_clk")):
            func = setup_extreme(texts[("func", corner)], pin, clock)
            shift = setup_extreme(texts[("shift", corner)], pin, clock)
            if func is None or shift is None:
                failures.append(f"Liberty {corner}: no setup of {pin} against {clock} in the func or shift model")
            elif not shift > func:
                failures.append(f"Liberty shift {corner}: setup of {pin} is {shift} ns, not later than the func model's {func} ns, "
                                f"as if written without scan_mode held high")
            else:
                print(f"handoff check: Liberty {corner}, setup of {pin} against {clock} {func} ns in func, {shift} ns in shift")


def read_layout(path):
    # Instances, ports with their shapes, net connections and supply joins of the final DEF
    layout = {"components": {}, "pins": {}, "nets": {}, "supplies": {}}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    x, y, orient = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
                    layout["components"][plain(words[1])] = (words[2], x, y, orient)
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    text = " ".join(statement)
                    pin = {
                        "net": re.search(r"\+ NET (\S+)", text).group(1),
                        "direction": re.search(r"\+ DIRECTION (\w+)", text).group(1),
                        "use": re.search(r"\+ USE (\w+)", text).group(1),
                        "shapes": [],
                    }
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        pin["shapes"].append((layer, int(x0), int(y0), int(x1), int(y1)))
                    pin["place"] = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                    layout["pins"][plain(statement[1])] = pin
                    statement = []
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = plain(words[1])
                    connections = layout["nets"] if section == "NETS" else layout["supplies"]
                    connections[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                head = " ".join(words).split("+")[0].split(";")[0]
                connections[net] += [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if "+" in words or ";" in words or any(word.startswith("+") for word in words):
                    net = None
    return layout


def read_lef_masters(paths):
    # Pins of each LEF macro with direction and use, and its size in um
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"pins": {}, "size": None}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE"):
                    macro["pins"][pin][words[0].lower()] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return masters


def tracer(layout, masters):
    # Follow a net back through the given cells to the port or output pin that drives it
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif masters[layout["components"][inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    inputs = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                inputs[(inst, pin)] = net

    def trace(net, through):
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = layout["components"][driver[0]][0]
            step = next((item for item in through if re.match(item[0], master)), None)
            if step is None:
                return driver, inversions
            inversions += step[2]
            net = inputs.get((driver[0], step[1]))
        return None, inversions

    return trace, inputs


DATA_CELLS = [(r"sg13g2_buf_", "A", 0), (r"sg13g2_dlygate4sd", "A", 0), (r"sg13g2_inv_", "A", 1)]
CLOCK_CELLS = [(r"sg13g2_buf_", "A", 0), (r"sg13g2_inv_", "A", 1), (r"sg13g2_s?lgcp_", "CLK", 0)]


def read_verilog(path, name):
    # Ports, assigns and instances of a flat structural netlist
    with open(path) as handle:
        text = handle.read()
    netlist = {"ports": {}, "assigns": [], "instances": {}, "module": False}
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            netlist["module"] = words[1] == name
        elif words[0] in ("input", "output", "inout"):
            width = re.match(r"(?:input|output|inout)\s*\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
            names = (width.group(3) if width else statement.split(None, 1)[1]).split(",")
            for port in (port.strip() for port in names):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist["ports"][f"{port}[{bit}]"] = words[0]
                else:
                    netlist["ports"][port] = words[0]
        elif words[0] == "assign":
            left, right = (side.strip() for side in statement[len("assign"):].split("="))
            netlist["assigns"].append((plain(left).strip(), plain(right).strip()))
        elif words[0] in ("wire", "endmodule", "supply0", "supply1"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: unparsed statement '{statement[:80]}'")
            master, instance, body = match.groups()
            pins = {plain(pin).strip(): re.sub(r"[\s\\]", "", net)
                    for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\((.*?)\)", body, re.S)}
            netlist["instances"][plain(instance)] = (master, pins)
    return netlist


def check_physical_netlist(path, functional_path, layout, masters, name, failures):
    netlist = read_verilog(path, name)
    label = "physical netlist"
    if not netlist["module"]:
        failures.append(f"{label}: no module {name}")
        return

    # Signal and supply ports as in the DEF, each supply port joined to its net
    supply_pins = {pin: value for pin, value in layout["pins"].items() if value["use"] in ("POWER", "GROUND")}
    signal_pins = {pin for pin in layout["pins"] if pin not in supply_pins}
    supply_ports = {port for port, direction in netlist["ports"].items() if direction == "inout"}
    signal_ports = set(netlist["ports"]) - supply_ports
    if supply_ports != set(supply_pins) or signal_ports != signal_pins:
        failures.append(f"{label}: ports differ from the DEF's, supply missing {sorted(set(supply_pins) - supply_ports)[:5]}, "
                        f"signal missing {sorted(signal_pins - signal_ports)[:5]}, extra {sorted((supply_ports | signal_ports) - set(layout['pins']))[:5]}")
    joins = {frozenset(pair) for pair in netlist["assigns"]}
    unjoined = sorted(pin for pin, value in supply_pins.items() if frozenset((pin, value["net"])) not in joins)
    if unjoined:
        failures.append(f"{label}: supply ports not assigned to their DEF net: {unjoined[:5]}")

    # Every instance of the DEF, on its master
    instances = netlist["instances"]
    missing = sorted(set(layout["components"]) - set(instances))
    extra = sorted(set(instances) - set(layout["components"]))
    changed = sorted(inst for inst in set(instances) & set(layout["components"]) if instances[inst][0] != layout["components"][inst][0])
    if missing or extra or changed:
        failures.append(f"{label}: {len(missing)} DEF instances missing, such as {missing[:3]}, {len(extra)} extra, such as {extra[:3]}, "
                        f"{len(changed)} on another master, such as {changed[:3]}")

    # Supply pins of every cell on the net that the DEF joins them to
    supply_net = {pin: net for net, connections in layout["supplies"].items() for inst, pin in connections if inst == "*"}
    unpowered = []
    for inst, (master, pins) in instances.items():
        for pin, value in masters.get(master, {"pins": {}})["pins"].items():
            if value["use"] in ("POWER", "GROUND") and pins.get(pin) != supply_net.get(pin):
                unpowered.append(f"{inst}/{pin}")
    if unpowered:
        failures.append(f"{label}: {len(unpowered)} supply pins not on their supply net, such as {unpowered[:3]}")

    # Signal connections as in the functional netlist
    functional = read_verilog(functional_path, name)["instances"]
    differing = []
    for inst, (master, pins) in instances.items():
        signals = {pin: net for pin, net in pins.items()
                   if masters.get(master, {"pins": {}})["pins"].get(pin, {}).get("use") not in ("POWER", "GROUND")}
        if inst not in functional or functional[inst][1] != signals:
            differing.append(inst)
    if differing:
        failures.append(f"{label}: {len(differing)} instances connected otherwise than in the functional netlist, such as {differing[:3]}")

    kinds = {"fill": r"sg13g2_fill_", "decap": r"sg13g2_decap_", "tie": r"sg13g2_tie", "antenna": r"sg13g2_antenna",
             "SRAM": r"RM_IHPSG13_"}
    counts = {kind: sum(1 for master, _ in instances.values() if re.match(pattern, master)) for kind, pattern in kinds.items()}
    counts["spare"] = sum(1 for inst in instances if inst.startswith("spare_"))
    print(f"handoff check: {label} {len(instances)} instances for {len(layout['components'])} in the DEF ("
          + ", ".join(f"{count} {kind}" for kind, count in counts.items())
          + f"), {len(supply_ports)} supply ports, {len(netlist['ports']) - len(supply_ports)} signal ports")


def pin_side(layout, x, y):
    left, bottom, right, top = layout["die"]
    distances = {"north": top - y, "west": x - left, "east": right - x, "south": y - bottom}
    return min(("north", "west", "east", "south"), key=lambda side: distances[side])


def check_pin_table(path, layout, order_path, failures):
    label = "pin table"
    units = layout["units"]
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                failures.append(f"{label}: unparsed line '{line.strip()}'")
                continue
            rows.append({"name": words[0], "direction": words[1], "use": words[2], "side": words[3], "layer": words[4],
                         "x": float(words[5]), "y": float(words[6]), "width": float(words[7])})

    # Each pin shape of the DEF, once
    expected = {}
    for name, pin in layout["pins"].items():
        if pin["place"] is None or pin["place"][2] != "N":
            failures.append(f"{label}: DEF pin {name} is not placed in orientation N")
            continue
        x_place, y_place, _ = pin["place"]
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            x = x_place + (x0 + x1) / 2
            y = y_place + (y0 + y1) / 2
            side = pin_side(layout, x, y)
            width = (x1 - x0) if side in ("north", "south") else (y1 - y0)
            expected.setdefault(name, []).append({"direction": pin["direction"].lower(), "use": pin["use"].lower(),
                                                  "side": side, "layer": layer, "x": x / units, "y": y / units,
                                                  "width": width / units})
    listed = {}
    for row in rows:
        listed.setdefault(row["name"], []).append(row)
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    differing = []
    for name in set(expected) & set(listed):
        wanted = sorted(expected[name], key=lambda shape: (shape["x"], shape["y"]))
        found = sorted(listed[name], key=lambda shape: (shape["x"], shape["y"]))
        same = len(wanted) == len(found) and all(
            all(abs(a[key] - b[key]) < 0.0005 for key in ("x", "y", "width"))
            and all(a[key] == b[key] for key in ("direction", "use", "side", "layer"))
            for a, b in zip(wanted, found))
        if not same:
            differing.append(name)
    if missing or extra or differing:
        failures.append(f"{label}: against the DEF, missing {missing[:5]}, extra {extra[:5]}, "
                        f"{len(differing)} differing such as {sorted(differing)[:5]}")

    # North pins in the link block's order, west to east
    order = [line.strip() for line in open(order_path) if line.strip() and not line.startswith("#")]
    north = [row for row in rows if row["side"] == "north"]
    if [row["name"] for row in north] != order:
        position = next((index for index, (row, name) in enumerate(zip(north, order)) if row["name"] != name), min(len(north), len(order)))
        failures.append(f"{label}: north pins leave the order of {order_path} at position {position}")
    if any(b["x"] <= a["x"] for a, b in zip(north, north[1:])):
        failures.append(f"{label}: north pins are not listed west to east")
    sides = {side: sum(1 for row in rows if row["side"] == side) for side in ("north", "west", "east", "south")}
    print(f"handoff check: {label} {len(rows)} pins for {len(layout['pins'])} in the DEF, "
          + ", ".join(f"{count} {side}" for side, count in sides.items())
          + f", north order of {order_path} ({len(order)} pins)")


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", open(path).read(), re.M | re.S):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def check_spares(path, layout, masters, settings_path, failures):
    label = "spare list"
    units = layout["units"]
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("#") or not words:
                continue
            if words[0] == "group" and len(words) == 7:
                group = {"box": [float(value) for value in words[2:6]], "count": int(words[6]), "cells": {}}
                groups[words[1]] = group
            elif len(words) == 6 and groups:
                group["cells"][words[0]] = (words[1], float(words[2]), float(words[3]), words[4], words[5])
            else:
                failures.append(f"{label}: unparsed line '{line.strip()}'")

    # Groups and cells of the DEF
    trace, inputs = tracer(layout, masters)
    placed = {}
    for inst, (master, x, y, orient) in layout["components"].items():
        match = re.match(r"(spare_g\d+)_\w+$", inst)
        if match:
            placed.setdefault(match.group(1), {})[inst] = (master, x, y, orient)
    if set(placed) != set(groups):
        failures.append(f"{label}: {len(groups)} groups for {len(placed)} in the DEF, missing {sorted(set(placed) - set(groups))[:5]}, "
                        f"extra {sorted(set(groups) - set(placed))[:5]}")
    settings = read_settings(settings_path)
    composition = sorted(settings["spare_gates"] + settings["spare_tie_low"] + settings.get("spare_clock_gate", []))
    differing = []
    tied = {"tied": 0, "used": 0, "none": 0}
    for name in sorted(set(placed) & set(groups)):
        cells = placed[name]
        listed = groups[name]["cells"]
        outlines = []
        for inst, (master, x, y, orient) in cells.items():
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x, y, x + round(width * units), y + round(height * units)))

            # Every input but the clock reaches a tie cell
            state = "none"
            for pin, value in masters[master]["pins"].items():
                if value["direction"] != "INPUT" or value["use"] != "SIGNAL" or pin == "CLK":
                    continue
                driver, _ = trace(inputs.get((inst, pin)), DATA_CELLS)
                reaches_tie = driver is not None and re.match(r"sg13g2_tie", layout["components"].get(driver[0], ("",))[0])
                state = "tied" if reaches_tie and state != "used" else "used"
            tied[state] += 1
            if listed.get(inst) is None or listed[inst][0] != master or listed[inst][3] != orient or listed[inst][4] != state \
                    or abs(listed[inst][1] - x / units) > 0.0005 or abs(listed[inst][2] - y / units) > 0.0005:
                differing.append(inst)
        box = [min(outline[0] for outline in outlines), min(outline[1] for outline in outlines),
               max(outline[2] for outline in outlines), max(outline[3] for outline in outlines)]
        if set(listed) != set(cells) or groups[name]["count"] != len(cells) \
                or any(abs(a - b / units) > 0.0005 for a, b in zip(groups[name]["box"], box)):
            differing.append(name)
        flops = [master for master, *_ in cells.values() if master in settings["spare_flop"]]
        others = sorted(master for master, *_ in cells.values() if master not in settings["spare_flop"])
        if not flops or others != composition:
            differing.append(f"{name} (cells {others} and {len(flops)} flops)")
    if differing:
        failures.append(f"{label}: {len(differing)} groups or cells differ from the DEF or the settings, such as {differing[:3]}")
    cell_count = sum(len(group["cells"]) for group in groups.values())
    placed_count = sum(len(cells) for cells in placed.values())
    if cell_count != placed_count:
        failures.append(f"{label}: {cell_count} cells for {placed_count} spare cells in the DEF")
    print(f"handoff check: {label} {len(groups)} groups for {len(placed)} in the DEF, {cell_count} cells for {placed_count}, "
          f"inputs {tied['tied']} tied, {tied['used']} used, {tied['none']} without inputs")


def check_scan(path, layout, masters, chains_path, sdc_path, failures):
    label = "scan chains"
    modes = {}
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("#") or not words:
                continue
            if words[0] == "mode" and len(words) == 6:
                modes[words[1]] = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            elif words[0] == "chain" and len(words) == 7:
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "clock": words[4],
                               "edge": words[5], "length": int(words[6]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                failures.append(f"{label}: unparsed line '{line.strip()}'")

    # Test control values: shift as its constraints hold them, capture with scan_en dropped
    shift = {port: int(value) for value, port in
             re.findall(r"^\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\s*\]", open(sdc_path).read(), re.M)}
    wanted = {"shift": {port: shift.get(port) for port in ("scan_mode", "scan_en")},
              "capture": {"scan_mode": shift.get("scan_mode"), "scan_en": 1 - shift.get("scan_en", 0)}}
    if modes != wanted:
        failures.append(f"{label}: test controls {modes}, against {wanted} from {sdc_path}")

    # Each flop's scan input driven by the one before it, from scan_in to scan_out, on one clock
    trace, inputs = tracer(layout, masters)
    broken = []
    clocks = []
    enables = set()
    for chain in chains:
        previous = ("PIN", chain["scan_in"])
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            broken.append(f"chain {chain['index']} ports")
        if chain["length"] != len(chain["flops"]):
            broken.append(f"chain {chain['index']} length {chain['length']} for {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            driver, inversions = trace(inputs.get((flop, "SCD")), DATA_CELLS)
            if driver != previous or inversions % 2:
                broken.append(f"{flop} after {previous[1] if previous[0] == 'PIN' else previous[0]}")
            previous = (flop, "Q")
            source, inversions = trace(inputs.get((flop, "CLK")), CLOCK_CELLS)
            if source != ("PIN", chain["clock"]) or ("fall" if inversions % 2 else "rise") != chain["edge"]:
                clocks.append(flop)
            enables.add(trace(inputs.get((flop, "SCE")), DATA_CELLS)[0])
        scan_out_net = next((net for net, connections in layout["nets"].items() if ("PIN", chain["scan_out"]) in connections), None)
        driver, inversions = trace(scan_out_net, DATA_CELLS)
        if driver != previous or inversions % 2:
            broken.append(f"{chain['scan_out']} after {previous[0]}")
    if broken:
        failures.append(f"{label}: {len(broken)} links differ from the DEF, such as {broken[:3]}")
    if clocks:
        failures.append(f"{label}: {len(clocks)} flops off their chain's clock and edge, such as {clocks[:3]}")
    if enables != {("PIN", "scan_en")}:
        failures.append(f"{label}: scan enables driven by {sorted(map(str, enables))[:3]}, not scan_en alone")

    # Every scan flop but the spares on exactly one chain, in the stitching's order
    listed = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {inst for inst, (master, *_) in layout["components"].items()
                  if "SCD" in masters.get(master, {"pins": {}})["pins"] and not inst.startswith("spare_")}
    if len(listed) != len(set(listed)) or set(listed) != scan_flops:
        failures.append(f"{label}: {len(set(listed))} flops listed for {len(scan_flops)} scan flops in the DEF, "
                        f"{len(listed) - len(set(listed))} twice")
    stitched = []
    for line in open(chains_path):
        words = line.split()
        if words and words[0] == "chain":
            stitched.append((words[2], []))
        elif words and not line.startswith("#"):
            stitched[-1][1].append(plain(words[0]))
    if stitched != [(chain["clock"], chain["flops"]) for chain in chains]:
        failures.append(f"{label}: chains differ from {chains_path}")
    print(f"handoff check: {label} {len(chains)} chains, {len(listed)} flops for {len(scan_flops)} scan flops in the DEF, lengths "
          + " ".join(str(chain["length"]) for chain in chains) + f", {len(broken)} broken links, modes {modes}")


def check_folder(folder, expected, failures):
    # Nothing in the views folder that the hand-off does not write
    stale = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and os.path.join(folder, name) not in expected)
    if stale:
        failures.append(f"{folder} holds files that are no view: {stale[:5]}")


def main():
    arguments = parse_arguments()
    failures = []
    design = read_def(arguments.def_file)
    print(f"handoff check: {arguments.def_file}, die {design['die'][0]} x {design['die'][1]} um, "
          f"{len(design['pins'])} signal pins, {len(design['nets'])} connected nets")
    layout = read_layout(arguments.final_def)
    masters = read_lef_masters(arguments.lef)
    print(f"handoff check: {arguments.final_def}, {len(layout['components'])} instances, {len(layout['pins'])} pins, "
          f"{len(layout['nets'])} nets")

    # Each view, failing on a missing file
    name = arguments.design
    views = {
        "lef": os.path.join(arguments.views, f"{name}.lef"),
        "netlist": os.path.join(arguments.views, f"{name}.v"),
        "physical": os.path.join(arguments.views, f"{name}_physical.v"),
        "pins": os.path.join(arguments.views, f"{name}_pins.txt"),
        "spares": os.path.join(arguments.views, f"{name}_spares.txt"),
        "scan": os.path.join(arguments.views, f"{name}_scan.txt"),
    }
    for path in views.values():
        if not os.path.isfile(path):
            failures.append(f"missing {path}")
    if os.path.isfile(views["lef"]):
        check_lef(views["lef"], design, name, failures)
    if os.path.isfile(views["netlist"]):
        check_netlist(views["netlist"], design, name, failures)
    if os.path.isfile(views["physical"]) and os.path.isfile(views["netlist"]):
        check_physical_netlist(views["physical"], views["netlist"], layout, masters, name, failures)
    if os.path.isfile(views["pins"]):
        check_pin_table(views["pins"], layout, arguments.pinorder, failures)
    if os.path.isfile(views["spares"]):
        check_spares(views["spares"], layout, masters, arguments.settings, failures)
    if os.path.isfile(views["scan"]):
        check_scan(views["scan"], layout, masters, arguments.chains, arguments.shift_sdc, failures)

    # Parasitics of each corner, and a timing model of each corner and mode
    capacitances = {}
    texts = {}
    timing_views = []
    for corner in arguments.corners:
        spef = os.path.join(arguments.views, f"{name}_{corner}.spef")
        timing_views.append(spef)
        if os.path.isfile(spef):
            capacitances[corner] = check_spef(spef, design, name, corner, failures)
        else:
            failures.append(f"missing {spef}")
        for mode in arguments.modes:
            liberty = os.path.join(arguments.views, f"{name}_{mode}_{corner}.lib")
            timing_views.append(liberty)
            if os.path.isfile(liberty):
                texts[(mode, corner)] = check_liberty(liberty, design, name, mode, corner, failures)
            else:
                failures.append(f"missing {liberty}")
    check_modes(texts, arguments.corners, failures)

    # Each corner's parasitics follow its extraction: most capacitance at the slow corner, least at the fast one
    order = [corner for kind in ("slow", "typ", "fast") for corner in capacitances if corner.startswith(kind)]
    for higher, lower in zip(order, order[1:]):
        if not capacitances[higher] > capacitances[lower]:
            failures.append(f"SPEF {higher} holds no more capacitance than SPEF {lower} "
                            f"({capacitances[higher]:.6g} against {capacitances[lower]:.6g})")

    # Copies equal their sources
    for source, view in arguments.copy:
        if not os.path.isfile(view) or not filecmp.cmp(source, view, shallow=False):
            failures.append(f"{view} is not a copy of {source}")
        else:
            print(f"handoff check: {view} equals {source}")
    check_folder(arguments.views, set(views.values()) | set(timing_views) | {view for _, view in arguments.copy}
                 | set(arguments.other), failures)

    for failure in failures:
        print(f"handoff check: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("handoff check: PASS")


if __name__ == "__main__":
    main()
