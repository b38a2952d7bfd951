#!/usr/bin/env python3
# Tap check against broken copies of a final DEF

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SUPPLY_USE = re.compile(r"\+\s+USE\s+(POWER|GROUND)")
PLACEMENT = re.compile(r"(\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")
SHAPE = re.compile(r"(\+\s+LAYER\s+)(\S+)(\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+\(\s*)(-?\d+)")


def split_layout(path):
    # Cut the DEF into the part before the pins, the pin statements and the rest
    before, pins, after = [], [], []
    part = before
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if part is before and words[:1] == ["PINS"]:
                before.append(line)
                part = pins
                continue
            if part is pins and words[:2] == ["END", "PINS"]:
                part = after
            part.append(line)
    if part is not after:
        raise RuntimeError(f"{path} has no complete PINS section")
    statements, current = [], ""
    for line in pins:
        current += line
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = ""
    return before, statements, after


def supply_pins(statements, use):
    return [index for index, statement in enumerate(statements)
            if (match := SUPPLY_USE.search(statement)) and match.group(1) == use]


def pin_name(statement):
    return statement.split()[1]


def move(statements, dbu):
    # Move the first power tap up by one TopMetal2 track
    index = supply_pins(statements, "POWER")[0]
    step = 4 * dbu
    statements[index] = PLACEMENT.sub(lambda m: f"{m[1]}{m[2]}{m[3]}{int(m[4]) + step}", statements[index], count=1)
    return f"{pin_name(statements[index])} moved up by 4 um"


def change_layer(statements, dbu):
    # Draw the first ground tap on TopMetal1
    index = supply_pins(statements, "GROUND")[0]
    statements[index] = SHAPE.sub(lambda m: f"{m[1]}TopMetal1{m[3]}{m[4]}{m[5]}{m[6]}", statements[index], count=1)
    return f"{pin_name(statements[index])} on TopMetal1"


def widen(statements, dbu):
    # Widen the second power tap by 0.5 um on its left side
    index = supply_pins(statements, "POWER")[1]
    statements[index] = SHAPE.sub(lambda m: f"{m[1]}{m[2]}{m[3]}{int(m[4]) - dbu // 2}{m[5]}{m[6]}", statements[index], count=1)
    return f"{pin_name(statements[index])} widened by 0.5 um"


def remove(statements, dbu):
    # Leave out the last ground tap
    index = supply_pins(statements, "GROUND")[-1]
    name = pin_name(statements.pop(index))
    return f"{name} removed"


def add(statements, dbu):
    # Copy the last power tap 20 um higher under a new name
    index = supply_pins(statements, "POWER")[-1]
    name = pin_name(statements[index])
    extra = statements[index].replace(f"- {name} ", f"- {name}_extra ", 1)
    extra = PLACEMENT.sub(lambda m: f"{m[1]}{m[2]}{m[3]}{int(m[4]) + 20 * dbu}", extra, count=1)
    statements.insert(index + 1, extra)
    return f"{name}_extra added 20 um above {name}"


def write_copy(before, statements, after, path):
    count = sum(1 for statement in statements if statement.strip())
    with open(path, "w") as handle:
        handle.writelines(before[:-1])
        handle.write(f"PINS {count} ;\n")
        handle.writelines(statements)
        handle.writelines(after)


def run_check(layout, abstract):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_taps.py"), "--def", layout, "--abstract", abstract],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Run the tap check on broken copies of a final DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # The unbroken layout must pass first
    status, output = run_check(arguments.def_path, arguments.abstract)
    print(f"taps bad inputs: unbroken layout, {output[-1] if output else 'no output'}")
    if status != 0:
        sys.exit("taps bad inputs: FAIL, the unbroken layout does not pass")

    # Break one tap at a time
    before, statements, after = split_layout(arguments.def_path)
    dbu = int(next(line.split()[3] for line in before if line.startswith("UNITS")))
    cases = [("moved", move), ("layer", change_layer), ("size", widen), ("removed", remove), ("added", add)]
    caught = 0
    for label, breaker in cases:
        broken = list(statements)
        change = breaker(broken, dbu)
        path = os.path.join(arguments.work, f"tap_{label}.def")
        write_copy(before, broken, after, path)
        status, output = run_check(path, arguments.abstract)
        failed = status != 0 and any(line.startswith("taps: FAIL") for line in output)
        caught += failed
        print(f"taps bad inputs: {change}: {'failed as it should' if failed else 'PASSED'}")
        for line in output:
            if line.startswith(("taps: MISSING", "taps:   found", "taps: EXTRA", "taps: FAIL")):
                print(f"    {line}")
        os.remove(path)
    if caught != len(cases):
        sys.exit(f"taps bad inputs: FAIL, {len(cases) - caught} of {len(cases)} broken copies passed")
    print(f"taps bad inputs: PASS, {caught} of {len(cases)} broken copies failed")


if __name__ == "__main__":
    main()
