#!/usr/bin/env python3
# Supply tap check

import argparse
import sys
import tomllib


def read_sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("sources", {})


def main():
    parser = argparse.ArgumentParser(description="Compare the sign-off supply taps with those the grid stage built")
    parser.add_argument("--built", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    # Read both tables
    built = read_sources(arguments.built)
    configured = read_sources(arguments.config)
    print(f"power sources: {arguments.built} against {arguments.config}")
    if not built:
        sys.exit(f"power sources: FAIL, {arguments.built} has no [power] sources")

    # Compare each rail's points to the nanometre
    failures = 0
    for rail in sorted(set(built) | set(configured)):
        expected = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in built.get(rail, []))
        found = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in configured.get(rail, []))
        if expected == found:
            print(f"power sources: {rail} {len(found)} taps agree")
        else:
            failures += 1
            print(f"power sources: {rail} differs, built {expected}, configured {found}")
    if failures:
        sys.exit("power sources: FAIL, copy the built taps into the configuration's [power] table")
    print("power sources: PASS")


if __name__ == "__main__":
    main()
