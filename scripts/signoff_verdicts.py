#!/usr/bin/env python3
"""Verdict of a build over its levels"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FLOW_DIR", "SIGNOFF_OUT"),
                        help="a level's name, its flow folder with the status files, and its sign-off folder")
    args = parser.parse_args()
    failed = False
    for name, flow_dir, signoff_out in args.level:
        # Read the own checks' and the sign-off command's exit codes, and the sign-off verdict
        try:
            with open(f"{flow_dir}/own_checks.status") as handle:
                own = int(handle.read().strip())
            with open(f"{flow_dir}/signoff.status") as handle:
                command = int(handle.read().strip())
            with open(f"{signoff_out}/report.json") as handle:
                verdict = json.load(handle)["verdict"]
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff: level {name} FAIL, cannot read its results: {type(error).__name__}: {error}")
            failed = True
            continue
        passed = own == 0 and command == 0 and verdict == "PASS"
        failed = failed or not passed
        print(f"signoff: level {name} {'PASS' if passed else 'FAIL'}, own checks exit {own}, "
              f"sign-off exit {command}, verdict {verdict}")
    print("signoff: " + ("FAIL" if failed else "PASS, every level"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
