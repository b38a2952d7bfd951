#!/usr/bin/env python3
"""Scan chain trace and shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from def_reader import CheckError, read_def

BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$")
INVERTER_MASTER = re.compile(r"sg13g2_inv_\d+$")
SPARE_PREFIX = "spare_"


def read_chains(path):
    """Read the chain list: clock, stated length and flops of each chain."""
    if not os.path.exists(path):
        raise CheckError(f"missing chain list {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 4:
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise CheckError(f"unparsed line {number} of {path}: {line.strip()}")
    return chains


def read_sequential_cells(path):
    """List the Liberty cells with a flop or latch, clock gates left out."""
    if not os.path.exists(path):
        raise CheckError(f"missing Liberty {path}")
    sequential = set()
    gates = set()
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
            sequential.add(cell)
        elif cell and "clock_gating_integrated_cell" in line:
            gates.add(cell)
    if not sequential:
        raise CheckError(f"no sequential cell in {path}")
    return sequential - gates, gates


def read_pin_directions(path):
    """Read each LEF macro's pin directions."""
    if not os.path.exists(path):
        raise CheckError(f"missing LEF {path}")
    directions = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
    return directions


def trace_back(net, design, drivers, inputs):
    """Follow a net back through buffers and inverters to its first other driver."""
    inverted = False
    for step in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, inverted
        instance, pin = driver
        if instance == "PIN":
            return ("PIN", pin), inverted
        master = design["components"][instance]["master"]
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            inverted ^= bool(INVERTER_MASTER.match(master))
            net = inputs.get((instance, "A"))
            continue
        return (instance, pin), inverted
    return None, inverted


def check_structure(design, chains, sequential, gates, directions, expected_chains):
    """Hold the chain list to the layout's flops and wiring."""
    errors = []

    # Map drivers and input pins of every net
    drivers = {}
    inputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port.get("direction") == "INPUT":
                    drivers[net] = (instance, pin)
                continue
            master = design["components"][instance]["master"]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                inputs[(instance, pin)] = net
    port_nets = {}
    for name, port in design["pins"].items():
        port_nets[name] = port["net"]

    # Compare chain list with the layout's flops
    flops = {name for name, component in design["components"].items() if component["master"] in sequential}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    listed = {}
    if len(chains) != expected_chains:
        errors.append(f"{len(chains)} chains listed, {expected_chains} expected")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            errors.append(f"chain {chain['index']} states {chain['length']} flops and lists {len(chain['flops'])}")
        for name in chain["flops"]:
            if name in listed:
                errors.append(f"{name} is on chains {listed[name]} and {chain['index']}")
            listed[name] = chain["index"]
            if name not in flops:
                errors.append(f"chain {chain['index']} lists {name}, which is no flop of the layout")
    unlisted = sorted(flops - set(listed) - spares)
    for name in unlisted[:5]:
        errors.append(f"flop {name} is on no chain")
    if len(unlisted) > 5:
        errors.append(f"{len(unlisted) - 5} more flops are on no chain")
    spares_on_chains = len(spares & set(listed))
    print(f"  flops in the layout: {len(flops)}, on chains: {len(listed)}, spare flops: {len(spares)} "
          f"({spares_on_chains} of them on chains, the rest tied off for metal-only fixes)")

    # Trace each chain from scan_out back to scan_in
    traced = 0
    for chain in chains:
        index = chain["index"]
        expected = [("PIN", f"scan_in[{index}]")] + [(name, None) for name in chain["flops"]]
        sinks = [(name, inputs.get((name, "SCD"))) for name in chain["flops"]]
        sinks.append((f"scan_out[{index}]", port_nets.get(f"scan_out[{index}]")))
        for position, (sink, net) in enumerate(sinks):
            if net is None:
                errors.append(f"chain {index}: {sink} has no scan net")
                continue
            source, inverted = trace_back(net, design, drivers, inputs)
            wanted = expected[position][0]
            if source is None or source[0] != wanted or inverted:
                errors.append(f"chain {index}: {sink} is fed by {source}{' inverted' if inverted else ''}, "
                              f"not by {wanted}")
                continue
            traced += 1
    print(f"  scan connections traced: {traced} of {sum(len(chain['flops']) + 1 for chain in chains)}")

    # Trace each clock gate's test enable to scan_en
    gate_names = [name for name, component in design["components"].items() if component["master"] in gates]
    stray = []
    for name in gate_names:
        net = inputs.get((name, "SCE"))
        source, inverted = trace_back(net, design, drivers, inputs) if net else (None, False)
        if source != ("PIN", "scan_en") or inverted:
            stray.append((name, source))
    for name, source in stray[:5]:
        errors.append(f"clock gate {name} takes its test enable from {source}, not from scan_en")
    if len(stray) > 5:
        errors.append(f"{len(stray) - 5} more clock gates take their test enable elsewhere")
    print(f"  clock gates with their test enable on scan_en: {len(gate_names) - len(stray)} of {len(gate_names)}")
    return errors


def write_files(args, chains):
    """Write the simulator's file list with the chain lengths as plusargs."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    sources = [
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.abspath(args.netlist),
        os.path.abspath(args.bench),
    ]
    for source in sources:
        if not os.path.exists(source):
            raise CheckError(f"missing simulation source {source}")
    ring_mask = 0
    plusargs = [f"+extra={args.extra}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={chain['length']}")
        if chain["clock"] == "ring_clk":
            ring_mask |= 1 << chain["index"]
    plusargs.append(f"+ring_chains={ring_mask}")
    file_list = os.path.join(args.work, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(sources) + "\n")
        handle.write(" ".join(plusargs) + "\n")
    return file_list


def simulate(args, chains):
    """Run the bench and read its verdict."""
    if not args.simulator.strip():
        raise CheckError("no simulator command given")
    file_list = write_files(args, chains)
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(args.work, "scan_shift.log")
    print(f"  simulating, log in {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation passed its time-out of {args.timeout} s")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    lines = open(log_path).read().splitlines()
    print(f"  simulation: exit {result.returncode} after {time.time() - start:.0f} s")
    chain_lines = [line for line in lines if re.match(r"\s+(ok|FAIL)\s+chain \d+ ", line)]
    for line in chain_lines:
        print(line)
    verdict = [line for line in lines if line.startswith("scan_shift_tb: PASS") or line.startswith("scan_shift_tb: FAIL")]
    if result.returncode != 0:
        raise CheckError(f"simulator exit {result.returncode}; last lines: {' | '.join(lines[-3:])}")
    if not verdict:
        raise CheckError(f"the bench gave no verdict; last lines: {' | '.join(lines[-3:])}")
    passed = verdict[-1] == "scan_shift_tb: PASS" and len(chain_lines) == len(chains)
    passed &= all(line.split()[0] == "ok" for line in chain_lines)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written from that DEF")
    parser.add_argument("--chains", required=True, help="chain list of the flow")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the sequential cells")
    parser.add_argument("--lef", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--expect-chains", type=int, default=9)
    parser.add_argument("--extra", type=int, default=256, help="bits shifted out of each chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        print(f"scan_shift: reading {args.def_path} and {args.chains}")
        chains = read_chains(args.chains)
        design = read_def(args.def_path)
        sequential, gates = read_sequential_cells(args.liberty)
        directions = read_pin_directions(args.lef)
        errors = check_structure(design, chains, sequential, gates, directions, args.expect_chains)
        for error in errors[:20]:
            print(f"  FAIL  {error}")
        if len(errors) > 20:
            print(f"  FAIL  {len(errors) - 20} more faults")
        if not os.path.exists(args.netlist):
            raise CheckError(f"missing netlist {args.netlist}")
        passed = simulate(args, chains)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"scan_shift: FAIL, cannot check: {type(error).__name__}: {error}")
        return 1
    passed &= not errors
    print("scan_shift: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
