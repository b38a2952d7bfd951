#!/usr/bin/env python3
"""Verdict of a build: its own checks and the sign-off"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", help="flow folder with the status files")
    parser.add_argument("signoff_out", help="folder of the sign-off run")
    args = parser.parse_args()

    # Read the own checks' and the sign-off command's exit codes, and the sign-off verdict
    try:
        with open(f"{args.flow_dir}/own_checks.status") as handle:
            own = int(handle.read().strip())
        with open(f"{args.flow_dir}/signoff.status") as handle:
            command = int(handle.read().strip())
        with open(f"{args.signoff_out}/report.json") as handle:
            verdict = json.load(handle)["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff: FAIL, cannot read the results: {type(error).__name__}: {error}")
        return 1

    # Only SIGNOFF PASS counts, since OPEN and PARTIAL also exit 0
    passed = own == 0 and command == 0 and verdict == "PASS"
    print(f"signoff: {'PASS' if passed else 'FAIL'}, own checks exit {own}, sign-off exit {command}, verdict {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
