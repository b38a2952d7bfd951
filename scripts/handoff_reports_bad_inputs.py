#!/usr/bin/env python3
"""Hand-off reports and their check against broken inputs"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib


def run(command, log_path):
    """Run one command, keeping its log, and return its exit code and last verdict or error line."""
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in open(log_path).read().splitlines() if line.strip()]
    failures = [line.strip() for line in lines if re.search(r"\bFAIL\b", line)]
    return result.returncode, failures[0] if failures else (lines[-1] if lines else "")


def signoff_copy(source, folder, broken=None):
    """Link a sign-off folder's IR files into a new one, with one file replaced."""
    os.makedirs(os.path.join(folder, "ir"))
    os.symlink(os.path.abspath(os.path.join(source, "report.json")), os.path.join(folder, "report.json"))
    for name in sorted(os.listdir(os.path.join(source, "ir"))):
        if broken and name == broken[0]:
            continue
        os.symlink(os.path.abspath(os.path.join(source, "ir", name)), os.path.join(folder, "ir", name))
    if broken:
        broken[1](os.path.join(source, "ir", broken[0]), os.path.join(folder, "ir", broken[0]))


def spoil_voltage(source, target):
    """Copy a voltage file with one pin's voltage made unreadable."""
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader):
            if number == 1000:
                line = line.rstrip("\n") + "x\n"
            writer.write(line)


def edited_json(source, target, change):
    report = json.load(open(source))
    change(report)
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the good reports")
    parser.add_argument("--work", required=True, help="folder for the broken inputs and logs")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--check", required=True, help="check command without its report arguments")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()

    ir_json = os.path.join(args.reports, "ir_drop.json")
    density_json = os.path.join(args.reports, "density.json")
    density_logs = os.path.join(args.reports, "density")
    for path in (ir_json, density_json, density_logs):
        if not os.path.exists(path):
            print(f"handoff_reports_bad_inputs: FAIL, missing {path}; run make handoff-reports first")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    def ir_report(case, signoff):
        out = os.path.join(args.work, case)
        return [args.python, "scripts/ir_report.py", "--signoff", signoff, "--run", args.run, "--config", args.config,
                "--def", args.def_path, "--report", out + ".rpt", "--json", out + ".json"]

    def check(ir=ir_json, density=density_json):
        return shlex.split(args.check) + ["--ir", ir, "--density", density]

    cases = []

    # IR results missing
    folder = os.path.join(args.work, "no_ir")
    os.makedirs(folder)
    os.symlink(os.path.abspath(os.path.join(args.signoff, "report.json")), os.path.join(folder, "report.json"))
    cases.append(("ir report, sign-off folder without ir/", ir_report("no_ir", folder)))

    # One unreadable pin voltage
    folder = os.path.join(args.work, "bad_voltage")
    signoff_copy(args.signoff, folder, ("VDD.voltage.csv", spoil_voltage))
    cases.append(("ir report, VDD.voltage.csv line 1001 with a spoiled number", ir_report("bad_voltage", folder)))

    # Voltage file cut short, with the worst pins still in it
    # The cut falls at 200,000 pins, or at nine tenths of a smaller file, which 200,000 would leave whole.
    with open(os.path.join(args.signoff, "ir", "VDD.voltage.csv")) as handle:
        pins = sum(1 for _ in handle) - 1
    cut = min(200000, pins * 9 // 10)
    folder = os.path.join(args.work, "cut_voltage")
    signoff_copy(args.signoff, folder, ("VDD.voltage.csv", lambda source, target: open(target, "w").writelines(
        line for number, line in zip(range(cut + 1), open(source)))))
    cases.append((f"ir report, VDD.voltage.csv cut after {cut:,} of {pins:,} pins", ir_report("cut_voltage", folder)))

    # Solver log without its summary
    folder = os.path.join(args.work, "bad_log")
    signoff_copy(args.signoff, folder, ("VSS.log", lambda source, target: open(target, "w").write(
        "".join(line for line in open(source) if not line.startswith("Worstcase IR drop")))))
    cases.append(("ir report, VSS.log without its worst-case line", ir_report("bad_log", folder)))

    # Current file without the segments around one VDD tap, so no tap region carries the rail current
    def drop_tap_segments(source, target):
        with open(args.config, "rb") as handle:
            tap = tomllib.load(handle)["power"]["sources"]["VDD"][0]
        with open(source) as reader, open(target, "w") as writer:
            for number, line in enumerate(reader):
                fields = line.split(",")
                near = number > 0 and any(abs(float(fields[i]) - tap[1]) <= 12.0 and abs(float(fields[i + 1]) - tap[2]) <= 12.0
                                          for i in (1, 4))
                if not near:
                    writer.write(line)
    folder = os.path.join(args.work, "tap_current")
    signoff_copy(args.signoff, folder, ("VDD.current.csv", drop_tap_segments))
    cases.append(("ir report, VDD.current.csv without the segments around VDD_tap0", ir_report("tap_current", folder)))

    # IR report without the VSS rail
    target = os.path.join(args.work, "ir_without_vss.json")
    edited_json(ir_json, target, lambda report: report.update(rails=[r for r in report["rails"] if r["rail"] != "VSS"]))
    cases.append(("check, IR report without VSS", check(ir=target)))

    # IR report whose VDD drop misses the target at 1.25 times
    target = os.path.join(args.work, "ir_over_target.json")
    edited_json(ir_json, target, lambda report: report["rails"][0].update(worst_mv=19.3))
    cases.append(("check, IR report with VDD at 19.3 mV (24.1 mV at 1.25 times)", check(ir=target)))

    # IR report made from other inputs
    target = os.path.join(args.work, "ir_stale.json")
    edited_json(ir_json, target, lambda report: report["inputs"].update(
        {next(iter(report["inputs"])): "0" * 64}))
    cases.append(("check, IR report whose first input has changed since", check(ir=target)))

    # Density report with a step over the limit
    target = os.path.join(args.work, "density_step.json")
    edited_json(density_json, target, lambda report: report["density"]["layers"][2].update(worst_step_points=25.4))
    cases.append(("check, density report with a Metal3 step of 25.4 points", check(density=target)))

    # Density log without Metal3
    folder = os.path.join(args.work, "density_logs")
    os.makedirs(folder)
    for name in os.listdir(density_logs):
        if name.endswith(".log") or name == "windows.csv":
            if name == "density_gradient.log":
                with open(os.path.join(density_logs, name)) as reader, open(os.path.join(folder, name), "w") as writer:
                    writer.writelines(line for line in reader if not re.match(r"^\s+Metal3\s", line))
            else:
                os.symlink(os.path.abspath(os.path.join(density_logs, name)), os.path.join(folder, name))
    out = os.path.join(args.work, "density_logs")
    cases.append(("density report, density log without its Metal3 row",
                  [args.python, "scripts/density_report.py", "--gds", args.gds, "--def", args.def_path, "--logs", folder,
                   "--report", out + ".rpt", "--json", out + ".json"]))

    # Run each case, which must fail
    print(f"handoff_reports_bad_inputs: {len(cases)} broken inputs, logs in {args.work}")
    passed = 0
    for index, (name, command) in enumerate(cases):
        code, line = run(command, os.path.join(args.work, f"case{index}.log"))
        failed = code != 0
        passed += failed
        print(f"  {'ok' if failed else 'FAIL':5} {name}: exit {code}, {line}")
    verdict = passed == len(cases)
    print(f"  {passed} of {len(cases)} broken inputs failed as they should")
    print("handoff_reports_bad_inputs: " + ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
