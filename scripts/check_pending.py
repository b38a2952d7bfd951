#!/usr/bin/env python3
"""Pending list rule"""

import argparse
import fnmatch
import os
import sys

# Checks whose failure is the design's to mend, and the groups that hold them
CLOSED_CHECKS = ["lock", "design", "bench", "gatesim", "coverage", "mutants", "rtl", "equiv"]
GROUPS = {
    "project": ["lock"],
    "function": ["design", "bench", "coverage", "mutants", "gatesim"],
    "logic": ["rtl", "equiv"],
}


def closed_names(check):
    """Closed checks that a row's check field covers."""
    names = [name for name in CLOSED_CHECKS if fnmatch.fnmatchcase(name, check)]
    for group, members in GROUPS.items():
        if fnmatch.fnmatchcase(group, check):
            names += [name for name in members if name not in names]
    return names


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            parts = key.split(":")
            if len(parts) < 2 or not all(parts[:2]):
                raise ValueError("%s:%d: no NAME:CHECK key in '%s'" % (path, number, text))
            reason = text[len(key):].strip()
            if not reason:
                raise ValueError("%s:%d: row '%s' has no reason" % (path, number, key))
            rows.append((number, parts[0], parts[1], text))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fail on pending rows that the project may not hold")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    # One list only
    lists = [os.path.join(args.root, name) for name in ("signoff/pending", "tb/pending")]
    present = [path for path in lists if os.path.exists(path)]
    print("check_pending: lists %s" % (", ".join(present) or "none"))
    if len(present) > 1:
        print("check_pending: FAIL, both %s hold pending rows; keep one list" % " and ".join(present))
        return 1

    # Rows under closed checks
    failures = 0
    count = 0
    for path in present:
        try:
            rows = read_rows(path)
        except ValueError as error:
            print("check_pending: FAIL, %s" % error)
            return 1
        for number, name, check, text in rows:
            count += 1
            covered = closed_names(check)
            if covered:
                failures += 1
                print("check_pending: %s:%d covers %s: %s" % (path, number, ", ".join(covered), text))
            else:
                print("check_pending: %s:%d allowed: %s" % (path, number, text))
    if failures:
        print("check_pending: FAIL, %d of %d rows hold checks that must pass" % (failures, count))
        return 1
    print("check_pending: PASS, %d rows, none under %s" % (count, ", ".join(CLOSED_CHECKS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
