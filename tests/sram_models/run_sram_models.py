#!/usr/bin/env python3
"""Compare the project's SRAM models with the kit's over random operations"""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

BENCH = "sram_models_tb"
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_models_tb.sv")
KIT_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SHAPE = re.compile(r"_(\d+)x(\d+)_")
MISMATCH = re.compile(rf"^{BENCH}: mismatch at cycle (\d+), step (\d+): A_DOUT kit (\S+), model ([^,\s]+)")
SUMMARY = re.compile(rf"^{BENCH}: (\d+) samples of A_DOUT compared, (\d+) with an unknown bit, (\d+) mismatches$")

# Changed copies of a model, each of which the comparison must fail
# Each change names text that must occur exactly once in the model.
MUTATIONS = {
    "mask": ("the bit mask ignored",
             "merge = (word & ~bits) | (update & bits);",
             "merge = update;"),
    "hold": ("A_DOUT not held on a write without A_REN",
             "            if (read)\n                read_data <= faulty",
             "            if (1'b1)\n                read_data <= faulty"),
}


def shape(macro):
    """Address and data bits from the macro's name."""
    found = SHAPE.search(macro)
    if not found:
        raise ValueError(f"no words x bits in the name {macro}")
    words, bits = int(found.group(1)), int(found.group(2))
    if words & (words - 1):
        raise ValueError(f"{macro} has {words} words, not a power of two")
    return words.bit_length() - 1, bits


def kit_copy(kit, macro, folder):
    """Copy the kit's model of a macro with its module renamed, so that both models can stand side by side."""
    text = open(os.path.join(kit, f"{macro}.v")).read()
    renamed, count = re.subn(rf"^(\s*module\s+){macro}\b", rf"\1kit_{macro}", text, flags=re.MULTILINE)
    if count != 1:
        raise ValueError(f"the kit's model of {macro} declares the module {count} times, not once")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"kit_{macro}.v")
    with open(path, "w") as copy:
        copy.write(renamed)
    return path


def mutated_copy(model, macro, mutation, folder):
    """Copy the project's model with one behaviour changed."""
    _, old, new = MUTATIONS[mutation]
    text = open(model).read()
    if text.count(old) != 1:
        raise ValueError(f"the change '{mutation}' finds its text {text.count(old)} times in {model}, not once")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{macro}.v")
    with open(path, "w") as copy:
        copy.write(text.replace(old, new))
    return path


def simulate(command, log_path, timeout, label):
    """Run the simulator, show the bench's lines as they come, and keep every line in the log."""
    lines = []
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        timer = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(f"{BENCH}:") and not MISMATCH.match(line):
                print(f"  {label}: {line[len(BENCH) + 2:]}", flush=True)
        returncode = process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        return None, lines, time.time() - start
    return returncode, lines, time.time() - start


def judge(returncode, lines):
    """Verdict of one comparison: PASS, MISMATCH or BROKEN, with a note."""
    mismatches = [MISMATCH.match(line) for line in lines]
    mismatches = [found for found in mismatches if found]
    summary = [SUMMARY.match(line) for line in lines]
    summary = [found for found in summary if found]
    verdicts = [line for line in lines if line in (f"{BENCH}: PASS", f"{BENCH}: FAIL")]
    if returncode is None:
        return "BROKEN", "the simulation passed its time-out"
    if mismatches:
        first = mismatches[0]
        count = summary[-1].group(3) if summary else "an unknown number of"
        return "MISMATCH", (f"A_DOUT differs first at cycle {first.group(1)} (step {first.group(2)}): "
                            f"kit {first.group(3)}, model {first.group(4)}; {count} samples differ")
    tail = " | ".join(lines[-3:])
    if not summary or not verdicts:
        return "BROKEN", f"no verdict from the bench, simulator exit {returncode}: {tail}"
    if verdicts[-1] != f"{BENCH}: PASS" or int(summary[-1].group(3)) != 0:
        return "BROKEN", f"the bench failed without a mismatch line, simulator exit {returncode}: {tail}"
    if returncode != 0:
        return "BROKEN", f"simulator exit {returncode}: {tail}"
    return "PASS", f"{summary[-1].group(1)} samples equal, {summary[-1].group(2)} of them with an unknown bit"


def compare(args, macro, model, kit_model, folder, label):
    """Build the file list for one pair of models and run the bench on it."""
    address_bits, data_bits = shape(macro)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "sources.f")
    with open(files, "w") as listing:
        for define in ("FUNCTIONAL", f"SRAM_KIT=kit_{macro}", f"SRAM_MODEL={macro}",
                       f"SRAM_ADDRESS_BITS={address_bits}", f"SRAM_DATA_BITS={data_bits}"):
            listing.write(f"+define+{define}\n")
        for path in (os.path.join(args.kit, KIT_CORE), kit_model, model, HARNESS):
            listing.write(os.path.abspath(path) + "\n")
    command = shlex.split(args.simulator) + ["-f", files, "--top", BENCH, f"+cycles={args.cycles}",
                                             f"+seed={args.seed}"]
    log_path = os.path.join(folder, "simulation.log")
    print(f"{label}: simulating {args.cycles} random cycles, log in {log_path}", flush=True)
    try:
        returncode, lines, seconds = simulate(command, log_path, args.timeout, label)
    except OSError as error:
        return "BROKEN", f"the simulator did not start: {error}"
    status, note = judge(returncode, lines)
    return status, f"{note}, {seconds:.1f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's folder of SRAM Verilog models")
    parser.add_argument("--models", required=True, help="folder of the project's models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro names")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--cycles", type=int, default=20000, help="random cycles a macro")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
    parser.add_argument("--mutate", action="append", choices=sorted(MUTATIONS), default=[],
                        help="compare a copy of each model with this change instead, which must fail")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    if not args.simulator.strip():
        print("sram_models: FAIL, no simulator command given")
        return 1
    missing = [path for path in [os.path.join(args.kit, KIT_CORE), HARNESS]
               + [os.path.join(args.kit, f"{macro}.v") for macro in args.macros]
               + [os.path.join(args.models, f"{macro}.v") for macro in args.macros] if not os.path.isfile(path)]
    if missing:
        print(f"sram_models: FAIL, missing {', '.join(missing)}")
        return 1
    shutil.rmtree(args.work, ignore_errors=True)

    # Compare each model, or each changed copy
    failures = []
    for macro in args.macros:
        model = os.path.join(args.models, f"{macro}.v")
        try:
            kit_model = kit_copy(args.kit, macro, os.path.join(args.work, "kit"))
        except (OSError, ValueError) as error:
            failures.append(f"{macro}: {error}")
            print(f"{macro}: FAIL, {error}")
            continue
        if not args.mutate:
            status, note = compare(args, macro, model, kit_model, os.path.join(args.work, macro), macro)
            print(f"{macro}: {'PASS' if status == 'PASS' else 'FAIL'}, {note}", flush=True)
            if status != "PASS":
                failures.append(f"{macro}: {note}")
            continue
        for mutation in args.mutate:
            label = f"{macro} with {MUTATIONS[mutation][0]}"
            folder = os.path.join(args.work, f"{mutation}_{macro}")
            try:
                copy = mutated_copy(model, macro, mutation, folder)
            except (OSError, ValueError) as error:
                failures.append(f"{label}: {error}")
                print(f"{label}: FAIL, {error}")
                continue
            status, note = compare(args, macro, copy, kit_model, folder, label)
            if status == "MISMATCH":
                print(f"{label}: caught as it must be, {note}", flush=True)
            elif status == "PASS":
                failures.append(f"{label}: the changed copy passed")
                print(f"{label}: FAIL, the changed copy passed: {note}", flush=True)
            else:
                failures.append(f"{label}: {note}")
                print(f"{label}: FAIL, the changed copy did not run to a verdict: {note}", flush=True)

    # Verdict
    seconds = time.time() - start
    if failures:
        print(f"sram_models: FAIL, {len(failures)} of the comparisons, {seconds:.0f} s")
        return 1
    what = "every changed copy caught" if args.mutate else "every model equal to the kit's at every sample"
    print(f"sram_models: PASS, {what}, {len(args.macros)} macros, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
