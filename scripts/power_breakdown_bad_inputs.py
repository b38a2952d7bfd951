#!/usr/bin/env python3
"""Power breakdown against broken sign-off folders"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def linked_copy(source, folder, changed, change):
    """Link a sign-off folder into a new one, with one file written anew or left out."""
    subfolder, name = os.path.split(changed)
    os.makedirs(folder)
    for entry in sorted(os.listdir(source)):
        if entry != subfolder:
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(folder, entry))
    os.makedirs(os.path.join(folder, subfolder))
    for entry in sorted(os.listdir(os.path.join(source, subfolder))):
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(source, subfolder, entry)), os.path.join(folder, subfolder, entry))
    if change:
        change(os.path.join(source, changed), os.path.join(folder, changed))


def edit_lines(edit):
    """Copy a file line by line through an edit that takes the line number and the line."""
    def change(source, target):
        with open(source) as reader, open(target, "w") as writer:
            for number, line in enumerate(reader, start=1):
                line = edit(number, line)
                if line is None:
                    break
                writer.write(line)
    return change


def first_line(path, pattern):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if re.search(pattern, line):
                return number
    raise SystemExit(f"power_breakdown_bad_inputs: FAIL, no line of {path} matches {pattern}")


def run(command, log_path, timeout):
    """Run one breakdown, keeping its log, and return its exit code and its verdict line."""
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"no verdict in {timeout} s"
    lines = [line.strip() for line in open(log_path) if line.startswith("power_breakdown:")]
    failures = [line for line in lines if "FAIL" in line]
    return code, failures[0] if failures else (lines[-1] if lines else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of a good power run")
    parser.add_argument("--work", required=True, help="folder for the broken copies and logs")
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    instances = os.path.join(args.signoff, "power", "instances.tsv")
    activity = os.path.join(args.signoff, "activity", "activity.tcl")
    for path in (instances, activity):
        if not os.path.isfile(path):
            print(f"power_breakdown_bad_inputs: FAIL, missing {path}; run the sign-off's power check first")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    register_line = first_line(instances, r"^u_\S+\$_DFF\S*\tsg13g2_sdfrbpq")
    activity_line = first_line(activity, r"^set \"::so::activity\(u_")
    clock_line = first_line(activity, r"\.CLK\)\" \{")
    filler_line = first_line(instances, r"^FILLER_\S+\tsg13g2_fill_")

    # Each case: name, changed file, change, and the failure that the breakdown must give
    cases = [
        ("instances.tsv cut after 100,000 rows", "power/instances.tsv",
         edit_lines(lambda number, line: line if number <= 100001 else None),
         r"instances\.tsv: 100000 instances, and the layout holds \d+"),
        (f"instances.tsv line {register_line} with a seventh field", "power/instances.tsv",
         edit_lines(lambda number, line: line.rstrip("\n") + "\t0.0\n" if number == register_line else line),
         rf"instances\.tsv line {register_line}: 7 fields, not 6"),
        (f"activity.tcl line {activity_line} without its closing brace", "activity/activity.tcl",
         edit_lines(lambda number, line: line.rstrip("\n").rstrip("}") + "\n" if number == activity_line else line),
         rf"activity\.tcl line {activity_line}: cannot read"),
        ("instances.tsv without its leakage column", "power/instances.tsv",
         edit_lines(lambda number, line: line.replace("leakage_w", "leak_w") if number == 1 else line),
         r"no column leakage_w"),
        (f"activity.tcl line {clock_line} on a pin that the cell lacks", "activity/activity.tcl",
         edit_lines(lambda number, line: line.replace(".CLK)", ".CLOCK)") if number == clock_line else line),
         rf"activity\.tcl line {clock_line}: \S+ has no pin CLOCK"),
        (f"instances.tsv line {filler_line} with a filler name it cannot read", "power/instances.tsv",
         edit_lines(lambda number, line: line.replace("FILLER_", "FILLER-", 1) if number == filler_line else line),
         r"cannot read the name of sg13g2_fill_\d+ FILLER-"),
        ("activity.tcl missing", "activity/activity.tcl", None, r"missing \S+activity\.tcl"),
    ]

    # Run the unchanged copy, which must pass, and each broken one, which must fail as named
    print(f"power_breakdown_bad_inputs: {len(cases)} broken copies of {args.signoff}, logs in {args.work}", flush=True)
    passed = 0
    control = os.path.join(args.work, "unchanged")
    os.symlink(os.path.abspath(args.signoff), control)
    code, line = run([args.python, "scripts/power_breakdown.py", control, "--out", control + "_out"],
                     os.path.join(args.work, "unchanged.log"), args.timeout)
    control_ok = code == 0
    print(f"  {'ok' if control_ok else 'FAIL':5} unchanged copy passes: exit {code}, {line}", flush=True)
    for index, (name, changed, change, expected) in enumerate(cases):
        folder = os.path.join(args.work, f"case{index}")
        linked_copy(args.signoff, folder, changed, change)
        code, line = run([args.python, "scripts/power_breakdown.py", folder, "--out", folder + "_out"],
                         os.path.join(args.work, f"case{index}.log"), args.timeout)
        failed = code == 1 and re.search(expected, line) is not None
        passed += failed
        print(f"  {'ok' if failed else 'FAIL':5} {name}: exit {code}, {line}", flush=True)
    verdict = control_ok and passed == len(cases)
    print(f"  {passed} of {len(cases)} broken copies failed as they should")
    print("power_breakdown_bad_inputs: " + ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
