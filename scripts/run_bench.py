#!/usr/bin/env python3
"""Run a testbench and read its verdict"""

import argparse
import os
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--files", required=True, help="file list")
    parser.add_argument("--top", required=True, help="bench module, which prints '<top>: PASS' last")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    name = args.top
    if not args.simulator.strip():
        print(f"{name}: FAIL, no simulator command (SIM_EXE) given")
        return 1
    if not os.path.exists(args.files):
        print(f"{name}: FAIL, missing file list {args.files}")
        return 1
    for line in open(args.files):
        path = line.strip()
        if path and not path.startswith(("+", "-")) and not os.path.exists(path):
            print(f"{name}: FAIL, missing source {path}")
            return 1

    # Run the bench, keeping its log
    command = shlex.split(args.simulator) + ["-f", args.files, "--top", args.top]
    print(f"{name}: simulating, log in {args.log}")
    start = time.time()
    try:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL, the simulation passed its time-out of {args.timeout} s")
        return 1
    except OSError as error:
        print(f"{name}: FAIL, the simulator did not start: {error}")
        return 1

    # Show the bench's own lines and judge its last verdict
    lines = open(args.log).read().splitlines()
    own = [line for line in lines if line.startswith(f"{name}:") or line.startswith("  cycle ")]
    for line in own:
        print(f"  {line}")
    verdicts = [line for line in lines if line in (f"{name}: PASS", f"{name}: FAIL")]
    print(f"  simulation: exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0:
        print(f"{name}: FAIL, simulator exit {result.returncode}: {' | '.join(lines[-3:])}")
        return 1
    if not verdicts:
        print(f"{name}: FAIL, the bench gave no verdict: {' | '.join(lines[-3:])}")
        return 1
    passed = verdicts[-1] == f"{name}: PASS"
    print(f"{name}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
