#!/usr/bin/env python3
"""Hand-off comparison against broken and changed views"""

import argparse
import gzip
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def view_folder(views, folder, changed=None):
    """Link every view and the reports into a folder of their own, leaving out the one to be changed."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(views):
        path = os.path.join(views, name)
        if name == changed or name == "work":
            continue
        if os.path.isfile(path) or name == "reports":
            os.symlink(os.path.abspath(path), os.path.join(folder, name))
    return os.path.join(folder, changed) if changed else None


def read(views, name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def shift_value(text, pin, timing_type, shift_ns):
    """Move the first value of the first table of one arc of a pin, and return the new text."""
    block = re.search(rf'pin\("{re.escape(pin)}"\) \{{', text)
    arc = re.compile(rf'timing_type : {timing_type};.*?values\("(-?[\d.]+)', re.S).search(text, block.end())
    value = float(arc.group(1))
    return text[:arc.start(1)] + f"{value + shift_ns:.6f}" + text[arc.end(1):]


def rewire_instance(views, design, target):
    """The functional netlist with the first two input connections of an and2 cell swapped."""
    text = read(views, f"{design}.v")
    match = re.search(r"^ sg13g2_and2_1 (\S+) \(\.A\(([^)]*)\),\n\s*\.B\(([^)]*)\)", text, re.M)
    start, end = match.span()
    swapped = match.group(0).replace(f".A({match.group(2)})", ".A(__B__)").replace(f".B({match.group(3)})", f".B({match.group(2)})")
    write(target, text[:start] + swapped.replace("__B__", match.group(3)) + text[end:])
    return match.group(1).replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", required=True, help="comparison command without its report")
    parser.add_argument("--views", required=True, help="folder of built views, used as both releases")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    design = args.design
    corner = args.corner
    for name in (f"{design}_func_{corner}.lib", f"{design}_{corner}.spef", f"{design}.v", f"{design}_pins.txt", f"{design}.lef"):
        if not os.path.isfile(os.path.join(args.views, name)):
            print(f"handoff_compare_bad_inputs: FAIL, missing {os.path.join(args.views, name)}; build the views first")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # Each case: title, folder of the later release, options, whether the comparison must fail, and the text
    # that its output must hold
    cases = []

    # A view missing from the later release
    liberty = f"{design}_shift_{corner}.lib"
    folder = os.path.join(args.work, "missing_liberty")
    view_folder(args.views, folder, liberty)
    cases.append((f"no {liberty}", folder, [], True, f"FAIL, missing {folder}/{liberty}"))

    # Timing model cut off in the middle
    folder = os.path.join(args.work, "cut_liberty")
    text = read(args.views, liberty)
    write(view_folder(args.views, folder, liberty), text[:len(text) // 2])
    cases.append((f"{liberty} cut in half", folder, ["--only", "liberty"], True, f"FAIL, Liberty shift {corner}: {folder}/{liberty}"))

    # Parasitics naming a net that the name map lacks
    spef = f"{design}_{corner}.spef"
    folder = os.path.join(args.work, "spef_unmapped_name")
    text = read(args.views, spef)
    entry = re.search(r"^\*D_NET (\*\d+) ", text, re.M).group(1)
    write(view_folder(args.views, folder, spef), re.sub(rf"^{re.escape(entry)} \S+\n", "", text, count=1, flags=re.M))
    cases.append((f"{spef} without name map entry {entry}", folder, ["--only", "spef"], True, f"name {entry} is not in the name map"))

    # Layout that is no GDS
    gds = f"{design}.gds"
    folder = os.path.join(args.work, "gds_not_a_layout")
    write(view_folder(args.views, folder, gds), "not a layout\n")
    cases.append((f"{gds} holding text", folder, ["--only", "gds"], True, "GDS: cannot read"))

    # Reports folder without the IR drop report's figures
    folder = os.path.join(args.work, "ir_report_without_rails")
    view_folder(args.views, folder, "reports")
    os.makedirs(os.path.join(folder, "reports"))
    os.symlink(os.path.abspath(os.path.join(args.views, "reports", "density.json")), os.path.join(folder, "reports", "density.json"))
    text = read(args.views, os.path.join("reports", "ir_drop.json"))
    write(os.path.join(folder, "reports", "ir_drop.json"), re.sub(r'"rails"', '"rail_list"', text, count=1))
    cases.append(("IR drop report without rails", folder, ["--only", "reports"], True, "IR drop report: missing figure"))

    # Changes that the comparison must find: one arc moved by 0.2 ps and another by 0.05 ps, one instance rewired
    # and one pin table row moved
    folder = os.path.join(args.work, "changed_views")
    func = f"{design}_func_{corner}.lib"
    text = read(args.views, func)
    text = shift_value(text, "ro_valid", "rising_edge", 0.0002)
    text = shift_value(text, "l1_accept", "setup_rising", 0.00005)
    write(view_folder(args.views, folder, func), text)
    os.remove(os.path.join(folder, f"{design}.v"))
    instance = rewire_instance(args.views, design, os.path.join(folder, f"{design}.v"))
    pins = read(args.views, f"{design}_pins.txt").splitlines(keepends=True)
    row = next(index for index, line in enumerate(pins) if not line.startswith("#"))
    moved = pins[row].split()[0]
    pins[row] = pins[row].replace(pins[row].split()[5], f"{float(pins[row].split()[5]) + 0.48:.3f}", 1)
    os.remove(os.path.join(folder, f"{design}_pins.txt"))
    write(os.path.join(folder, f"{design}_pins.txt"), "".join(pins))
    found = [f"Liberty func {corner}: 1 arcs changed by more than 0.1 ps", "ro_valid from clk rising_edge",
             "1 further arcs changed by 0.1 ps or less", f"{instance} (sg13g2_and2_1): A", f"+{moved} ",
             "netlist: 1 instances rewired"]
    cases.append(("an arc 0.2 ps later, another 0.05 ps later, a rewired and2 cell and a moved pin", folder,
                  ["--only", "liberty", "netlist", "pins"], False, found))

    # The same moved pin where the pin table must stay identical
    cases.append(("the moved pin, with the pin table held identical", folder, ["--only", "pins", "--unchanged", "pins"],
                  True, ["FAIL, pin table of release", f"+{moved} "]))

    # One LEF pin shape moved by a site, where the LEF must stay identical
    lef = f"{design}.lef"
    folder = os.path.join(args.work, "moved_lef_pin")
    text = read(args.views, lef)
    rect = re.search(r"^(  PIN (\S+)\n(?:.*\n)*?\s+RECT\s+)([\d.]+)", text, re.M)
    shifted = f"{float(rect.group(3)) + 0.48:.2f}"
    write(view_folder(args.views, folder, lef), text[:rect.start(3)] + shifted + text[rect.end(3):])
    cases.append((f"LEF pin {rect.group(2)} moved by 0.48 um, with the LEF held identical", folder,
                  ["--only", "lef", "--unchanged", "lef"], True, ["FAIL, LEF of release", "Pins with another direction or other shapes (1)"]))

    # Gzipped views of the earlier release against the same views unpacked, and a cut gzipped one
    base = os.path.join(args.work, "gzipped_base")
    view_folder(args.views, base)
    for name in (func, liberty):
        os.remove(os.path.join(base, name))
        with gzip.open(os.path.join(base, name + ".gz"), "wt") as handle:
            handle.write(read(args.views, name))
    cases.append(("the earlier release's Liberty gzipped", args.views, ["--only", "liberty", "lef", "pins", "--unchanged", "lef", "pins"],
                  False, f"Liberty func {corner}: identical", base))
    base = os.path.join(args.work, "cut_gzipped_base")
    view_folder(args.views, base, func + ".gz")
    packed = gzip.compress(read(args.views, func).encode())
    with open(os.path.join(base, func + ".gz"), "wb") as handle:
        handle.write(packed[:len(packed) // 2])
    os.remove(os.path.join(base, func))
    cases.append(("the earlier release's gzipped Liberty cut in half", args.views, ["--only", "liberty"], True,
                  f"FAIL, Liberty func {corner}: ", base))

    # Run the comparison on each case, with the built views as the earlier release
    passed = True
    for title, folder, options, must_fail, expected, *base in cases:
        print(f"  comparing with {title}")
        log_path = (base[0] if base else folder) + ".log"
        report = (base[0] if base else folder) + ".txt"
        command = shlex.split(args.compare) + ["--base", base[0] if base else args.views, "--views", folder,
                                               "--report", report] + options
        start = time.time()
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        output = open(log_path).read() + (open(report).read() if os.path.isfile(report) else "")
        wanted = [expected] if isinstance(expected, str) else expected
        absent = [text for text in wanted if text not in output]
        state = "ok" if (code != 0) == must_fail and not absent else "FAIL"
        passed &= state == "ok"
        print(f"  {state:5} exit {code} after {time.time() - start:.0f} s, {'failed' if code else 'compared'} as it should"
              if state == "ok" else f"  {state:5} exit {code} after {time.time() - start:.0f} s")
        for line in output.splitlines():
            if "FAIL" in line or any(text in line for text in wanted):
                print(f"        {line.strip()[:200]}")
        for text in absent:
            print(f"        expected '{text}'")
    print("handoff_compare_bad_inputs: " + ("PASS, every broken view failed and every change was found" if passed
                                            else "FAIL, a broken view passed or a change was missed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
