#!/usr/bin/env python3
"""Hand-off check against broken views"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def view_folder(views, folder, broken):
    """Link every view into a folder of its own, then write the broken one in place of its link."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(views):
        path = os.path.join(views, name)
        if os.path.isfile(path) and name != broken:
            os.symlink(os.path.abspath(path), os.path.join(folder, name))
    return os.path.join(folder, broken)


def read(views, name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def shift_model_from_func(views, design, corner, target):
    """The functional model under the shift model's name, as a session on the wrong constraints writes it."""
    text = read(views, f"{design}_func_{corner}.lib")
    write(target, text.replace(f"library ({design}_func_{corner})", f"library ({design}_shift_{corner})", 1))


def drop_instance(views, design, master, target):
    """The physical netlist without the first instance of a master."""
    text = read(views, f"{design}_physical.v")
    match = re.search(rf"^ {master} \S+ \(.*?\);\n", text, re.M | re.S)
    write(target, text[:match.start()] + text[match.end():])
    return match.group(0).split()[1]


def ground_supply(views, design, target):
    """The physical netlist with the first sdfrbpq cell's VDD pin on VSS."""
    text = read(views, f"{design}_physical.v")
    match = re.search(r"^ sg13g2_sdfrbpq_1 (\S+) \(.*?\);\n", text, re.M | re.S)
    statement = match.group(0).replace(".VDD(VDD)", ".VDD(VSS)")
    write(target, text[:match.start()] + statement + text[match.end():])
    return match.group(1)


def swap_north_rows(views, design, target):
    """The pin table with the first two north rows swapped, each keeping its own place."""
    lines = read(views, f"{design}_pins.txt").splitlines(keepends=True)
    north = [index for index, line in enumerate(lines) if not line.startswith("#") and line.split()[3] == "north"]
    first, second = north[0], north[1]
    lines[first], lines[second] = lines[second], lines[first]
    write(target, "".join(lines))
    return lines[first].split()[0], lines[second].split()[0]


def move_west_pin(views, design, target):
    """The pin table with the first west pin 1 um lower than the DEF has it."""
    lines = read(views, f"{design}_pins.txt").splitlines(keepends=True)
    index = next(index for index, line in enumerate(lines) if not line.startswith("#") and line.split()[3] == "west")
    words = lines[index].split()
    lines[index] = lines[index].replace(words[6], f"{float(words[6]) - 1.0:.3f}", 1)
    write(target, "".join(lines))
    return words[0]


def drop_spare_group(views, design, target):
    """The spare list without its last group."""
    text = read(views, f"{design}_spares.txt")
    start = text.rindex("\ngroup ")
    write(target, text[:start + 1])
    return text[start + 1:].split()[1]


def swap_chain_flops(views, design, chain, target):
    """The scan chains with the third and fourth flops of one chain swapped."""
    lines = read(views, f"{design}_scan.txt").splitlines(keepends=True)
    head = next(index for index, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    lines[head + 3], lines[head + 4] = lines[head + 4], lines[head + 3]
    write(target, "".join(lines))
    return lines[head + 3].strip(), lines[head + 4].strip()


def enable_in_capture(views, design, target):
    """The scan chains with scan_en held high in capture."""
    text = read(views, f"{design}_scan.txt")
    write(target, re.sub(r"^(mode capture .*scan_en) 0$", r"\1 1", text, count=1, flags=re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", required=True, help="make command that knows handoff-check")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True, help="working folder of the hand-off, with the renamed DEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True, help="corner of the broken timing model")
    args = parser.parse_args()
    design = args.design
    scratch = os.path.join(args.work, "bad_inputs")
    cases = []

    # Timing model: the functional model of a corner named as its shift model
    folder = os.path.join(scratch, "shift_model_from_func")
    shift_model_from_func(args.views, design, args.corner, view_folder(args.views, folder, f"{design}_shift_{args.corner}.lib"))
    cases.append((f"the func model at {args.corner} named as the shift model", folder,
                  f"Liberty shift {args.corner}: setup of rst_n"))

    # Physical netlist: one decap left out, and one flop's VDD on VSS
    folder = os.path.join(scratch, "physical_without_decap")
    name = drop_instance(args.views, design, "sg13g2_decap_8", view_folder(args.views, folder, f"{design}_physical.v"))
    cases.append((f"the physical netlist without decap {name}", folder, "physical netlist: 1 DEF instances missing"))
    folder = os.path.join(scratch, "physical_grounded_vdd")
    name = ground_supply(args.views, design, view_folder(args.views, folder, f"{design}_physical.v"))
    cases.append((f"the physical netlist with VDD of {name} on VSS", folder, "physical netlist: 1 supply pins not on their supply net"))

    # Pin table: two north pins in each other's rows, and a west pin moved
    folder = os.path.join(scratch, "pins_north_swapped")
    pins = swap_north_rows(args.views, design, view_folder(args.views, folder, f"{design}_pins.txt"))
    cases.append((f"the pin table with north rows {pins[0]} and {pins[1]} swapped", folder, "pin table: north pins leave the order"))
    folder = os.path.join(scratch, "pins_west_moved")
    name = move_west_pin(args.views, design, view_folder(args.views, folder, f"{design}_pins.txt"))
    cases.append((f"the pin table with {name} 1 um lower", folder, "pin table: against the DEF"))
    folder = os.path.join(scratch, "pins_missing")
    view_folder(args.views, folder, f"{design}_pins.txt")
    cases.append(("no pin table", folder, f"missing {folder}/{design}_pins.txt"))

    # Spare list: the last group left out
    folder = os.path.join(scratch, "spares_group_dropped")
    name = drop_spare_group(args.views, design, view_folder(args.views, folder, f"{design}_spares.txt"))
    cases.append((f"the spare list without group {name}", folder, "spare list: 195 groups for 196 in the DEF"))

    # Scan chains: two flops of chain 3 swapped, and scan_en high in capture
    folder = os.path.join(scratch, "scan_flops_swapped")
    flops = swap_chain_flops(args.views, design, 3, view_folder(args.views, folder, f"{design}_scan.txt"))
    cases.append((f"chain 3 with {flops[0]} and {flops[1]} swapped", folder, "scan chains: 3 links differ from the DEF"))
    folder = os.path.join(scratch, "scan_enable_in_capture")
    enable_in_capture(args.views, design, view_folder(args.views, folder, f"{design}_scan.txt"))
    cases.append(("scan_en high in capture", folder, "scan chains: test controls"))

    # Run the check on each folder: each must fail, with the failure that its break makes
    passed = True
    for title, folder, expected in cases:
        print(f"  running handoff-check with {title}")
        log_path = folder + ".log"
        command = shlex.split(args.make) + ["handoff-check", f"HANDOFF_DIR={folder}", f"HANDOFF_WORK={args.work}"]
        start = time.time()
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        failures = [line.strip() for line in open(log_path) if line.startswith("handoff check: FAIL")]
        seen = any(expected in line for line in failures)
        state = "ok" if code != 0 and seen else "FAIL"
        passed &= state == "ok"
        print(f"  {state:5} exit {code} after {time.time() - start:.0f} s, {len(failures)} failures")
        for line in failures:
            print(f"        {line[:220]}")
        if not seen:
            print(f"        expected a failure with '{expected}'")
    print("handoff_bad_inputs: " + ("PASS, every broken view failed" if passed else "FAIL, a broken view passed or failed otherwise"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
