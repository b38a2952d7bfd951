#!/usr/bin/env python3
"""Floorplan and spare checks against broken inputs"""

import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))


def run(script, arguments):
    command = [sys.executable, os.path.join(here, script)] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def replace_arg(arguments, name, value):
    arguments = list(arguments)
    arguments[arguments.index(name) + 1] = value
    return arguments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pinorder", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()
    scratch = os.path.join(os.path.dirname(args.def_path), "bad_inputs")
    os.makedirs(scratch, exist_ok=True)
    floorplan_args = ["--def", args.def_path, "--settings", args.settings, "--outline", args.outline,
                      "--pinorder", args.pinorder, "--chains", args.chains]
    spare_args = ["--def", args.def_path, "--settings", args.settings]
    text = open(args.def_path).read()

    # Turn one SRAM by 180 degrees
    turned = os.path.join(scratch, "turned_sram.def")
    open(turned, "w").write(re.sub(r"(RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( \d+ \d+ \)) \w+", r"\1 S", text, count=1))

    # Swap the first two north pins
    swapped = os.path.join(scratch, "swapped_order.txt")
    order = open(args.pinorder).read().splitlines()
    pins = [i for i, line in enumerate(order) if line and not line.startswith("#")]
    order[pins[0]], order[pins[1]] = order[pins[1]], order[pins[0]]
    open(swapped, "w").write("\n".join(order) + "\n")

    # Drop every second spare group
    sparse = os.path.join(scratch, "sparse_spares.def")
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"\s*- spare_g\d*[02468]_", line)]
    open(sparse, "w").write("".join(kept))

    # Turn one buffer on a scan link into an inverter, so that the link inverts
    inverted = os.path.join(scratch, "inverted_link.def")
    link = re.search(r"^\s*- \S+ \( (\S+) X \) \( \S+ SCD \)", text, re.M)
    if link is None:
        print("check_bad_inputs: FAIL, no buffer on a scan link to turn into an inverter")
        return 1
    buffer = re.escape(link.group(1))
    open(inverted, "w").write(re.sub(rf"^(\s*- {buffer}) sg13g2_buf_\w+", r"\1 sg13g2_inv_1", text, count=1, flags=re.M))

    # Hold the layout to settings that it was not built with: another outline, and one column more
    other_outline = os.path.join(scratch, "other_outline")
    os.makedirs(other_outline, exist_ok=True)
    open(os.path.join(other_outline, "floorplan.tcl"), "w").write("set core_size_pinned {2000.160 1250.000}\n")
    fuller = os.path.join(scratch, "fuller_outline")
    os.makedirs(fuller, exist_ok=True)
    open(os.path.join(fuller, "floorplan.tcl"), "w").write("set utilization 0.80\n")
    other_columns = os.path.join(scratch, "other_columns")
    os.makedirs(other_columns, exist_ok=True)
    open(os.path.join(other_columns, "floorplan.tcl"), "w").write("set field_columns {west middle middle east}\n")

    cases = [
        ("check_floorplan.py", "a pinned core of another size", replace_arg(floorplan_args, "--settings", f"{args.settings}:{other_outline}")),
        ("check_floorplan.py", "a pinned core sized for 80% utilization", replace_arg(floorplan_args, "--settings", f"{args.settings}:{fuller}")),
        ("check_floorplan.py", "four columns in the settings", replace_arg(floorplan_args, "--settings", f"{args.settings}:{other_columns}")),
        ("check_floorplan.py", "an SRAM in R180", replace_arg(floorplan_args, "--def", turned)),
        ("check_floorplan.py", f"the scan link buffer {link.group(1)} made an inverter", replace_arg(floorplan_args, "--def", inverted)),
        ("check_floorplan.py", "two north pins swapped", replace_arg(floorplan_args, "--pinorder", swapped)),
        ("check_floorplan.py", "no chain list", replace_arg(floorplan_args, "--chains", os.path.join(scratch, "none.txt"))),
        ("spare_distance.py", "half the spare groups removed", replace_arg(spare_args, "--def", sparse)),
        ("spare_distance.py", "no DEF", replace_arg(spare_args, "--def", os.path.join(scratch, "none.def"))),
    ]
    passed = True
    for script, title, arguments in cases:
        code, last = run(script, arguments)
        state = "ok" if code != 0 else "FAIL"
        passed &= code != 0
        print(f"  {state:5} {script} with {title}: exit {code}, '{last}'")
    print("check_bad_inputs: " + ("PASS, every broken input failed" if passed else "FAIL, a broken input passed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
