#!/usr/bin/env python3
"""Lockstep runs of the locked bench"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

SUMMARY = re.compile(r"^lockstep: (\d+) outputs compared at (\d+) (\w+) edges and (\d+) (\w+) edges, "
                     r"(up to the first rise of \S+ at \w+ edge \d+ \([\d.]+ ns\)|to the end of the run(?: \(no start signal\))?), "
                     r"(\d+) edges with an unknown reference bit, (\d+) mismatches$")
MISMATCH = re.compile(r"lockstep: (\w+) differs at ([\d.]+) ns, (\w+) edge (\d+): current (\S+), reference (\S+)")


def run_name(plusargs):
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(value if key == "test" else key + value)
    return "_".join(re.sub(r"\W", "", word) for word in words)


def differing_bits(first):
    """Bits in which the two values of a mismatch differ, or None where a value is unknown."""
    try:
        difference = int(first.group(5), 16) ^ int(first.group(6), 16)
    except ValueError:
        return None
    return [bit for bit in range(difference.bit_length()) if difference >> bit & 1]


def expand(command, work):
    return shlex.split(command.replace("{work}", work))


def judge(lines, returncode):
    """Verdict of one run from its log: (status, note, first mismatch)."""
    mismatches = [MISMATCH.search(line) for line in lines]
    mismatches = [match for match in mismatches if match]
    summary = [SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    bench = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    counts = ""
    if summary:
        found = summary[-1]
        counts = (f"{found.group(2)} {found.group(3)} and {found.group(4)} {found.group(5)} edges compared "
                  f"{found.group(6)}, {found.group(8)} mismatches")
    if mismatches:
        first = mismatches[0]
        note = (f"{first.group(1)} differs at {first.group(2)} ns ({first.group(3)} edge {first.group(4)}): "
                f"current {first.group(5)}, reference {first.group(6)}")
        return "MISMATCH", note + (f"; {counts}" if counts else ""), first
    if not summary:
        tail = " | ".join(line for line in lines[-3:])
        return "BROKEN", f"no lockstep summary, simulator exit {returncode}: {tail}", None
    if int(summary[-1].group(8)) > 0:
        return "MISMATCH", f"{counts}, but no mismatch line", None
    if int(summary[-1].group(2)) == 0 or int(summary[-1].group(4)) == 0:
        return "BROKEN", f"compared nothing on one clock: {counts}", None
    if returncode != 0:
        return "FAIL", f"simulator exit {returncode}; {counts}", None
    if not bench:
        return "BROKEN", f"the bench gave no verdict; {counts}", None
    if bench[-1] != "BENCH PASS":
        return "FAIL", f"{bench[-1]}; {counts}", None
    return "PASS", f"BENCH PASS, {counts}", None


def run_logged(command, log_path, timeout, folder):
    """Run a command with its output in a log; on a time-out stop it and every process it started."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the bench and its runs")
    parser.add_argument("--sources", required=True, help="file list of both RTL copies and the wrapper")
    parser.add_argument("--models", nargs="*", default=[], help="kit models")
    parser.add_argument("--define", action="append", default=[], help="macro for the kit models")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg added to every run")
    parser.add_argument("--simulator", help="command that compiles and runs: COMMAND -f FILES --top-module TOP PLUSARGS")
    parser.add_argument("--build", help="command that builds once: COMMAND -f FILES --top-module TOP; {work} is the work folder")
    parser.add_argument("--run", help="command that runs the build: COMMAND PLUSARGS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run and for the build")
    parser.add_argument("--expect-mismatch", metavar="PORT",
                        help="pass only when the runs find PORT, and nothing else, different; any: pass on any difference")
    args = parser.parse_args()
    label = "lockstep-fail" if args.expect_mismatch else "lockstep"
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Collect the runs and the file list
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        runs = bench["plusargs"]
        top = bench["top"]
        files = [os.path.abspath(path) for path in bench["files"]]
        data = bench.get("data", [])
        sources = [line.strip() for line in open(args.sources) if line.strip()]
    except (OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL, cannot read the runs: {error}")
        return 1
    missing = [path for path in args.models + sources + files + data if not os.path.exists(path)]
    if missing:
        print(f"{label}: FAIL, missing sources: {' '.join(missing)}")
        return 1
    if not runs:
        print(f"{label}: FAIL, the design names no bench runs")
        return 1
    # Runs start in the work folder, with the bench's data at the paths that it reads
    for path in data:
        os.makedirs(os.path.dirname(os.path.join(work, path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(work, path))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in args.define:
            handle.write(f"+define+{name}\n")
        for path in [os.path.abspath(path) for path in args.models] + sources + files:
            handle.write(path + "\n")

    # Build once where the simulator needs it
    if args.build:
        if not args.run:
            print(f"{label}: FAIL, a build command needs a run command")
            return 1
        command = expand(args.build, work) + ["-f", file_list, "--top-module", top]
        print(f"{label}: building, log in {work}/build.log")
        start = time.time()
        try:
            returncode = run_logged(command, os.path.join(work, "build.log"), args.timeout, work)
        except subprocess.TimeoutExpired:
            print(f"{label}: FAIL, the build passed its time-out of {args.timeout} s")
            return 1
        except OSError as error:
            print(f"{label}: FAIL, the build did not start: {error}")
            return 1
        if returncode != 0:
            tail = open(os.path.join(work, "build.log")).read().splitlines()[-5:]
            print(f"{label}: FAIL, build exit {returncode} after {time.time() - start:.0f} s: {' | '.join(tail)}")
            return 1
        print(f"{label}: built in {time.time() - start:.0f} s")
    elif not args.simulator or not args.simulator.strip():
        print(f"{label}: FAIL, no simulator command given")
        return 1

    # Run the bench once for each of its runs
    results = []
    for number, plusargs in enumerate(runs, 1):
        name = run_name(plusargs)
        words = shlex.split(plusargs) + args.plusarg
        if args.build:
            command = expand(args.run, work) + words
        else:
            command = shlex.split(args.simulator) + ["-f", file_list, "--top-module", top] + words
        log_path = os.path.join(work, f"{name}.log")
        print(f"{label}: run {number}/{len(runs)} {' '.join(words)}, log in {log_path}", flush=True)
        start = time.time()
        try:
            returncode = run_logged(command, log_path, args.timeout, work)
            status, note, first = judge(open(log_path, errors="replace").read().splitlines(), returncode)
        except subprocess.TimeoutExpired:
            status, note, first = "BROKEN", f"passed its time-out of {args.timeout} s", None
        except OSError as error:
            status, note, first = "BROKEN", f"the simulator did not start: {error}", None
        seconds = time.time() - start
        print(f"{label}: {name}: {status}, {note}, {seconds:.0f} s", flush=True)
        results.append((name, status, first, seconds))

    # Sum up
    total = sum(seconds for _, _, _, seconds in results)
    broken = [name for name, status, _, _ in results if status == "BROKEN"]
    if not args.expect_mismatch:
        passed = [name for name, status, _, _ in results if status == "PASS"]
        print(f"{label}: {len(passed)} passed, {len(results) - len(passed)} failed")
        verdict = len(passed) == len(results)
        print(f"{label}: {'PASS' if verdict else 'FAIL'}, {len(results)} runs in {total:.0f} s")
        return 0 if verdict else 1

    # A bench failure after the window is outside the check, so only the runs' mismatches count
    expected = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", args.expect_mismatch)
    if not expected:
        print(f"{label}: FAIL, cannot read the output {args.expect_mismatch}")
        return 1
    bench_only = [name for name, status, _, _ in results if status == "FAIL"]
    if bench_only:
        print(f"{label}: the bench alone failed, with no difference in the window, in: {' '.join(bench_only)}")
    found, others = [], []
    for name, status, first, _ in results:
        if status == "MISMATCH" and args.expect_mismatch == "any":
            found.append(name)
        elif status == "MISMATCH" and not first:
            others.append(f"{name} (no mismatch line)")
        elif status == "MISMATCH" and first.group(1) != expected.group(1):
            others.append(f"{name} ({first.group(1)})")
        elif status == "MISMATCH" and expected.group(2) and differing_bits(first) not in ([int(expected.group(2))], None):
            others.append(f"{name} (bits {differing_bits(first)})")
        elif status == "MISMATCH":
            found.append(name)
    print(f"{label}: {len(found)} of {len(results)} runs found {args.expect_mismatch} different" if args.expect_mismatch != "any"
          else f"{label}: {len(found)} of {len(results)} runs found a difference")
    if broken:
        print(f"{label}: FAIL, runs that did not complete: {' '.join(broken)}")
        return 1
    if others:
        print(f"{label}: FAIL, runs that failed on something else: {' '.join(others)}")
        return 1
    if not found:
        print(f"{label}: FAIL, no run found {'a difference' if args.expect_mismatch == 'any' else args.expect_mismatch + ' different'}")
        return 1
    if args.expect_mismatch == "any":
        print(f"{label}: PASS, the check fails on the broken copy in {' '.join(found)}, {total:.0f} s")
    else:
        print(f"{label}: PASS, the check fails on the copy with {args.expect_mismatch} delayed, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
