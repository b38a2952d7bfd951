#!/usr/bin/env python3
"""Bench runs at another engine width"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

PARAMETER = re.compile(r"^(\s*parameter\s+int\s+ENGINE_COLUMNS\s*=\s*)(\d+)(\s*)$", re.MULTILINE)
ERROR = re.compile(r"^\[\d+\] ERROR (\w+): (.*)$")
SUMMARY = re.compile(r"^summary: \d+ cycles, .* (\d+) errors$")
EVENT = re.compile(r"^event \d+: ")


def run_name(number, plusargs):
    tests = [word.partition("=")[2] for word in plusargs.split() if word.startswith("+test=")]
    test = re.sub(r"\W", "", tests[0]) if tests else "run"
    return f"{number:02d}_{test}"


def read_listed(path):
    """Listed misses: the text of a bench error after its event number, then a tab and the reason."""
    listed = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        text, _, reason = line.rstrip("\n").partition("\t")
        if not text.strip() or not reason.strip():
            raise ValueError(f"{path}:{number}: a listed miss needs its error text, a tab and a reason")
        listed.append(text.strip())
    return listed


def copy_rtl(top_file, rtl_files, columns, replacements, out, label):
    """Copy the RTL with the top's engine width set, and with any one-line changes of a bad input."""
    os.makedirs(out, exist_ok=True)
    copies = []
    for path in rtl_files:
        text = open(path).read()
        if os.path.basename(path) == top_file:
            found = PARAMETER.findall(text)
            if len(found) != 1:
                raise ValueError(f"{path}: expected one ENGINE_COLUMNS default, found {len(found)}")
            text = PARAMETER.sub(lambda match: f"{match.group(1)}{columns}{match.group(3)}", text)
        for target, line_number, old, new in replacements:
            if os.path.basename(path) != target:
                continue
            lines = text.split("\n")
            if line_number > len(lines) or old not in lines[line_number - 1]:
                raise ValueError(f"{path}:{line_number} does not hold '{old}'")
            lines[line_number - 1] = lines[line_number - 1].replace(old, new, 1)
            text = "\n".join(lines)
            print(f"{label}: {target}:{line_number} changed to '{lines[line_number - 1].strip()}'", flush=True)
        copy = os.path.join(out, os.path.basename(path))
        open(copy, "w").write(text)
        copies.append(copy)
    if top_file not in [os.path.basename(path) for path in rtl_files]:
        raise ValueError(f"no {top_file} among the RTL files")
    for target, _, _, _ in replacements:
        if target not in [os.path.basename(path) for path in rtl_files]:
            raise ValueError(f"no {target} among the RTL files")
    return copies


def judge(lines, returncode, listed):
    """Verdict of one run: (status, note, listed errors seen)."""
    errors = []
    for line in lines:
        match = ERROR.match(line)
        if match:
            errors.append(EVENT.sub("", match.group(2)))
    summary = [SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if returncode != 0:
        tail = " | ".join(lines[-3:])
        return "FAIL", f"simulator exit {returncode}: {tail}", []
    if not verdicts or not summary:
        return "FAIL", "no bench verdict or summary line", []
    counted = int(summary[-1].group(1))
    if counted != len(errors):
        return "FAIL", f"the bench counts {counted} errors but printed {len(errors)}", []
    unlisted = [error for error in errors if error not in listed]
    seen = sorted(set(error for error in errors if error in listed))
    if unlisted:
        return "FAIL", f"{len(unlisted)} unlisted errors, first: {unlisted[0]}", seen
    if verdicts[-1] == "BENCH PASS":
        if errors:
            return "FAIL", f"BENCH PASS with {len(errors)} errors printed", seen
        return "PASS", "BENCH PASS", seen
    if not errors:
        return "FAIL", f"{verdicts[-1]} with no error printed", seen
    return "MISS", f"{len(errors)} listed errors, {verdicts[-1]}", seen


def run_one(command, log_path, timeout, folder):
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
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--top-file", default="trigger_summary.sv", help="RTL file whose ENGINE_COLUMNS default is set")
    parser.add_argument("--models", nargs="*", default=[], help="kit and SRAM models")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg added to every run")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs: COMMAND -f FILES --top TOP PLUSARGS")
    parser.add_argument("--listed", required=True, help="listed misses")
    parser.add_argument("--replace", nargs=4, action="append", default=[], metavar=("FILE", "LINE", "OLD", "NEW"),
                        help="one-line change of a bad input")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check fails")
    args = parser.parse_args()
    label = "columns-fail" if args.expect_fail else "columns"
    work = os.path.abspath(args.work)

    # Read the runs, the sources and the listed misses
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        runs = bench["plusargs"]
        rtl_files = design["files"]
        listed = read_listed(args.listed)
        replacements = [(name, int(line), old, new) for name, line, old, new in args.replace]
    except (OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL, cannot read the inputs: {error}")
        return 1
    data = bench.get("data", [])
    missing = [path for path in args.models + rtl_files + bench["files"] + data if not os.path.exists(path)]
    if missing:
        print(f"{label}: FAIL, missing sources: {' '.join(missing)}")
        return 1
    if not runs or not args.simulator.strip():
        print(f"{label}: FAIL, no bench runs or no simulator command")
        return 1

    # Copy the RTL at the engine width, and the bench's data to where it reads them
    shutil.rmtree(work, ignore_errors=True)
    try:
        copies = copy_rtl(args.top_file, rtl_files, args.columns, replacements, os.path.join(work, "rtl"), label)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, cannot copy the RTL: {error}")
        return 1
    for path in data:
        os.makedirs(os.path.dirname(os.path.join(work, path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(work, path))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for name in args.define:
            handle.write(f"+define+{name}\n")
        for path in args.models + copies + bench["files"]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"{label}: ENGINE_COLUMNS={args.columns}, {len(runs)} runs, {len(listed)} listed misses, work in {work}",
          flush=True)

    # Run the bench once for each of its runs, with every error printed
    def start(numbered):
        number, plusargs = numbered
        name = run_name(number, plusargs)
        words = shlex.split(plusargs) + ["+verbose"] + args.plusarg
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", bench["top"]] + words
        log_path = os.path.join(work, f"{name}.log")
        began = time.time()
        try:
            returncode = run_one(command, log_path, args.timeout, work)
            status, note, seen = judge(open(log_path, errors="replace").read().splitlines(), returncode, listed)
        except subprocess.TimeoutExpired:
            status, note, seen = "FAIL", f"passed its time-out of {args.timeout} s", []
        except OSError as error:
            status, note, seen = "FAIL", f"the simulator did not start: {error}", []
        print(f"{label}: {name}: {status}, {note}, {time.time() - began:.0f} s, log in {log_path}", flush=True)
        return name, status, seen

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(start, enumerate(runs, 1)))

    # Sum up, and fail where a listed miss was not seen at all
    failed = [name for name, status, _ in results if status == "FAIL"]
    missed = [name for name, status, _ in results if status == "MISS"]
    seen = set(text for _, _, texts in results for text in texts)
    unseen = [text for text in listed if text not in seen]
    for text in listed:
        runs_with = [name for name, _, texts in results if text in texts]
        print(f"{label}: listed miss '{text}' in {len(runs_with)} runs: {' '.join(runs_with) or 'none'}")
    print(f"{label}: {len(results) - len(failed) - len(missed)} passed, {len(missed)} with listed misses only, "
          f"{len(failed)} failed")
    verdict = not failed and not unseen
    if unseen:
        print(f"{label}: {len(unseen)} listed misses not seen in any run, so the list is out of date")
    if args.expect_fail:
        if verdict:
            print(f"{label}: FAIL, the bad input was not caught")
            return 1
        print(f"{label}: PASS, the bad input was caught")
        return 0
    print(f"{label}: {'PASS' if verdict else 'FAIL'} at ENGINE_COLUMNS={args.columns}"
          f"{', with listed misses' if missed and verdict else ''}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
