#!/usr/bin/env python3
"""Lockstep sources"""

import argparse
import json
import os
import re
import subprocess
import sys

DECLARATION = re.compile(r"^\s*(?:module|macromodule|interface|program|package|primitive)\s+(?:(?:automatic|static)\s+)?(\w+)",
                         re.MULTILINE)
MACRO = re.compile(r"^\s*`define\s+(\w+)(.*)$", re.MULTILINE)
PORT = re.compile(r"^(?:(input|output|inout)\s+)?((?:(?:var|wire|logic|reg|bit|tri)\s+)*(?:signed\s+|unsigned\s+)?)"
                  r"((?:\[[^\]]*\]\s*)*)(\w+)$")


class SourceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SourceError(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def balanced(text, start):
    """Return the text inside the parentheses that open at start, and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise SourceError("unbalanced parentheses in the top's header")


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def read_header(text, top, label):
    """Parameters and ANSI ports of the top module."""
    text = strip_comments(text)
    match = re.search(rf"\bmodule\s+{top}\b\s*", text)
    if not match:
        raise SourceError(f"{label}: no module {top}")
    position = match.end()
    parameters = []
    if text[position] == "#":
        position = text.index("(", position)
        inner, position = balanced(text, position)
        for entry in split_top_level(inner):
            found = re.match(r"^(?:parameter\s+)?(.*?)(\w+)\s*(?:\[[^\]]*\]\s*)*=\s*(.+)$", entry, re.DOTALL)
            if not found:
                raise SourceError(f"{label}: cannot read parameter '{entry}'")
            parameters.append((found.group(2), " ".join(found.group(1).split()), " ".join(found.group(3).split())))
    while text[position].isspace():
        position += 1
    if text[position] != "(":
        raise SourceError(f"{label}: no port list after module {top}")
    inner, _ = balanced(text, position)
    ports, direction = [], None
    for entry in split_top_level(inner):
        entry = " ".join(entry.split())
        found = PORT.match(entry)
        if not found or not (found.group(1) or direction):
            raise SourceError(f"{label}: cannot read port '{entry}' (ANSI ports with a direction are needed)")
        direction = found.group(1) or direction
        if direction == "inout":
            raise SourceError(f"{label}: inout port {found.group(4)} can't be shared by two copies")
        dimensions = re.sub(r"\s+", "", found.group(3))
        ports.append((found.group(4), direction, dimensions))
    return parameters, ports


def rename(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"(?<![\w$`\\])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def module_texts(sources):
    """Comment-free text of every module, by name."""
    modules = {}
    for text in sources.values():
        text = strip_comments(text)
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.DOTALL):
            modules[match.group(1)] = match.group(2)
    return modules


def check_path(sources, top, path, label):
    """Fail unless the hierarchical signal path, below the top, names instances and a signal that exist."""
    found = re.fullmatch(r"((?:\w+\.)*)(\w+)((?:\[\d+\])?)", path)
    if not found:
        raise SourceError(f"{label}: cannot read the signal path {path}")
    modules = module_texts(sources)
    module = top
    for instance in found.group(1).split(".")[:-1]:
        text = modules.get(module)
        if text is None:
            raise SourceError(f"{label}: no module {module} on the path {path}")
        declared = re.search(rf"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b{instance}\s*\(", text)
        if not declared or declared.group(1) not in modules:
            raise SourceError(f"{label}: {module} has no instance {instance} on the path {path}")
        module = declared.group(1)
    signal = found.group(2)
    if not re.search(rf"\b(?:logic|wire|reg|bit)\b[^;]*\b{signal}\b", modules[module]):
        raise SourceError(f"{label}: {module} declares no signal {signal} on the path {path}")
    return module


def check_bench_path(bench_files, bench_top, path):
    """Fail unless the bench top, the first name of the path, declares the signal that the path ends in."""
    found = re.fullmatch(rf"{bench_top}\.(\w+)", path)
    if not found:
        raise SourceError(f"bench: cannot read the signal path {path} (the bench top and one signal are needed)")
    modules = module_texts({name: open(name).read() for name in bench_files})
    if bench_top not in modules:
        raise SourceError(f"bench: no module {bench_top} in {' '.join(bench_files)}")
    if not re.search(rf"\b(?:logic|wire|reg|bit)\b[^;]*\b{found.group(1)}\b", modules[bench_top]):
        raise SourceError(f"bench: {bench_top} declares no signal {found.group(1)}")


def write_copy(sources, prefix, folder, top, label):
    """Write the sources with every declared name prefixed; return the file paths."""
    names = set()
    for text in sources.values():
        names.update(DECLARATION.findall(strip_comments(text)))
    if top not in names:
        raise SourceError(f"{label}: no module {top} among {len(sources)} files")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for path, text in sources.items():
        target = os.path.join(folder, prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(rename(text, names, prefix))
            handle.write(f"\n// {label}, {path}, with the prefix {prefix} on its module names\n")
        paths.append(os.path.abspath(target))
    return paths, names


def wrapper_text(top, parameters, ports, clocks, reference_label, excluded, starts):
    lines = [
        "// Lockstep of the current RTL with " + reference_label,
        "// Generated by tests/lockstep/build_sources.py from the top module of both RTL copies",
        "",
        "`timescale 1ns / 1ps",
        "",
    ]
    width = {name: dims for name, _, dims in ports}
    outputs = [name for name, direction, _ in ports if direction == "output" and name not in excluded]
    core_clock = clocks[0]
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  parameter {kind + ' ' if kind else ''}{name} = {value}"
                                for name, kind, value in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {direction} logic {dims + ' ' if dims else ''}{name}" for name, direction, dims in ports))
    lines.append(");")
    lines.append("")
    lines.append("  // Outputs of the reference copy")
    for name in outputs:
        lines.append(f"  logic {width[name] + ' ' if width[name] else ''}reference_{name};")
    lines.append("")

    overrides = ", ".join(f".{name}({name})" for name, _, _ in parameters)
    for instance, prefix in (("u_current", "current_"), ("u_reference", "reference_")):
        label = "Current RTL drives the ports" if instance == "u_current" else "Reference copy beside it"
        lines.append(f"  // {label}")
        lines.append(f"  {prefix}{top} {'#(' + overrides + ') ' if overrides else ''}{instance} (")
        connections = []
        for name, direction, _ in ports:
            signal = f"reference_{name}" if direction == "output" and instance == "u_reference" else name
            connections.append(f"    .{name}({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines += [
        "  // Comparison counts",
        "  longint mismatches = 0;",
        "  longint unknown_edges = 0;",
    ]
    lines += [f"  longint {clock}_edges = 0;" for clock in clocks]
    lines += [
        "",
        "  // Comparison window",
        "  bit window_open = 1'b1;",
        "  longint start_edge = -1;",
        "  realtime start_time = 0.0;",
        f"  realtime last_{core_clock}_time = 0.0;",
    ]
    if starts:
        # Each start signal is read before each edge's own update, so a 0 then a 1 means that the last compared
        # core clock edge set it.
        lines += [
            "  string start_name = \"\";",
            f"  logic [{len(starts) - 1}:0] start_previous = 'x;",
            "",
            f"  // Close the window after the first {core_clock} edge at which one of the start signals rises from 0",
            "  function automatic void find_start();",
            f"    logic [{len(starts) - 1}:0] start_now;",
        ]
        for index, (_, expression) in enumerate(starts):
            lines.append(f"    start_now[{index}] = {expression};")
        for index, (label, _) in enumerate(starts):
            lines += [
                f"    if (window_open && start_previous[{index}] === 1'b0 && start_now[{index}] === 1'b1) begin",
                "      window_open = 1'b0;",
                f"      start_name = \"{label}\";",
                f"      start_edge = {core_clock}_edges - 1;",
                f"      start_time = last_{core_clock}_time;",
                f"      $display(\"lockstep: {label} rose at {core_clock} edge %0d, %0.3f ns; no output is compared after it\",",
                "               start_edge, start_time);",
                "    end",
            ]
        lines += [
            "    start_previous = start_now;",
            "  endfunction",
        ]
    else:
        lines += ["", "  // Keep the window open to the end of the run", "  function automatic void find_start();", "  endfunction"]
    lines += [
        "",
        "  function automatic void report(string port, string clock, longint edge_index, string current, string reference);",
        "    mismatches++;",
        "    if (mismatches == 1)",
        "      $error(\"lockstep: %s differs at %0.3f ns, %s edge %0d: current %s, reference %s\", port, $realtime, clock,",
        "             edge_index, current, reference);",
        "    else if (mismatches <= 20)",
        "      $display(\"lockstep: %s differs at %0.3f ns, %s edge %0d: current %s, reference %s\", port, $realtime, clock,",
        "               edge_index, current, reference);",
        "  endfunction",
        "",
        "  // Compare every output bit, unknown bits included, with the values held up to the edge",
        "  task automatic compare(string clock, longint edge_index);",
        "    if ($isunknown({" + ",\n                    ".join('reference_' + name for name in outputs) + "}))",
        "      unknown_edges++;",
    ]
    for name in outputs:
        form = "%h" if width[name] else "%b"
        lines.append(f"    if ({name} !== reference_{name})")
        lines.append(f"      report(\"{name}\", clock, edge_index, $sformatf(\"{form}\", {name}), "
                     f"$sformatf(\"{form}\", reference_{name}));")
    lines += ["  endtask", ""]
    for clock in clocks:
        lines += [
            f"  always @(posedge {clock}) begin",
            "    find_start();",
            "    if (window_open) begin",
            f"      compare(\"{clock}\", {clock}_edges);",
            f"      {clock}_edges++;",
        ]
        if clock == core_clock:
            lines.append(f"      last_{core_clock}_time = $realtime;")
        lines += ["    end", "  end", ""]
    counts = " and ".join(f"%0d {clock} edges" for clock in clocks)
    lines += [
        "  // Report the window and the counts",
        "  final begin",
        "    string window;",
        "    if (start_edge >= 0)",
        f"      window = $sformatf(\"up to the first rise of %s at {core_clock} edge %0d (%0.3f ns)\", start_name, start_edge,",
        "                         start_time);",
        "    else",
        f"      window = \"to the end of the run{'' if starts else ' (no start signal)'}\";",
        f"    $display(\"lockstep: {len(outputs)} outputs compared at {counts}, %s, "
        "%0d edges with an unknown reference bit, %0d mismatches\",",
        f"             {', '.join(clock + '_edges' for clock in clocks)}, window, unknown_edges, mismatches);",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL files and clocks")
    parser.add_argument("--reference", required=True, help="commit that holds the reference RTL")
    parser.add_argument("--current", help="folder that replaces rtl/ for the current copy, such as a broken copy")
    parser.add_argument("--exclude", action="append", default=[], metavar="PORT", help="output that is not compared")
    parser.add_argument("--start", required=True, action="append", metavar="PATH",
                        help="signal below the current top, or of the bench top when the path starts with its name, "
                             "whose first rise from 0 closes the comparison window; the first of several to rise "
                             "closes it; none for no window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    paths = [path for path in args.start if path != "none"]

    try:
        design = json.load(open(args.design))
        top = design["top"]
        clocks = [clock["port"] for clock in design["clocks"]]
        reference_design = json.loads(git_show(args.reference, args.design))
        if reference_design["top"] != top:
            raise SourceError(f"reference top {reference_design['top']} is not {top}")
        if design.get("inc") or reference_design.get("inc"):
            raise SourceError("include folders are not carried into the copies")

        # Read both copies
        reference = {path: git_show(args.reference, path) for path in reference_design["files"]}
        current = {}
        for path in design["files"]:
            source = path
            if args.current and path.startswith("rtl/"):
                source = os.path.join(args.current, os.path.relpath(path, "rtl"))
            current[path] = open(source).read()
        if args.current:
            for name in sorted(os.listdir(args.current)):
                path = os.path.join("rtl", name)
                if name.endswith((".sv", ".v")) and path not in current:
                    current[path] = open(os.path.join(args.current, name)).read()

        # Both tops must have the same ports and parameters
        headers = []
        for label, copy in (("reference", reference), ("current", current)):
            files = [path for path, text in copy.items() if re.search(rf"\bmodule\s+{top}\b", strip_comments(text))]
            if len(files) != 1:
                raise SourceError(f"{label}: module {top} found in {len(files)} files")
            headers.append(read_header(copy[files[0]], top, label))
        (reference_parameters, reference_ports), (current_parameters, current_ports) = headers
        if sorted(reference_ports) != sorted(current_ports):
            differ = sorted(set(reference_ports) ^ set(current_ports))
            raise SourceError(f"the ports of {top} differ: {differ}")
        current_defaults = {name: value for name, _, value in current_parameters}
        for name, _, value in reference_parameters:
            if current_defaults.get(name) != value:
                raise SourceError(f"parameter {name} is {value} in the reference and {current_defaults.get(name)} now")
        extra = sorted(set(current_defaults) - {name for name, _, _ in reference_parameters})
        for name in extra:
            print(f"lockstep: the current top's parameter {name} stays at its default {current_defaults[name]}")
        missing = [clock for clock in clocks if clock not in {name for name, direction, _ in reference_ports if direction == "input"}]
        if missing:
            raise SourceError(f"clocks {missing} are not inputs of {top}")
        outputs = {name for name, direction, _ in reference_ports if direction == "output"}
        unknown = sorted(set(args.exclude) - outputs)
        if unknown:
            raise SourceError(f"excluded ports {unknown} are not outputs of {top}")
        if not outputs - set(args.exclude):
            raise SourceError("every output is excluded")

        # A start signal must exist in the current copy, or in the bench
        bench_top = design.get("bench", {}).get("top")
        for path in paths:
            if bench_top and path.startswith(bench_top + "."):
                check_bench_path(design["bench"]["files"], bench_top, path)
                print(f"lockstep: the window closes at the first rise of {path} (in the bench)")
            else:
                module = check_path(current, top, path, "current")
                print(f"lockstep: the window closes at the first rise of {path} (in module {module})")

        # Both copies share one macro space, so a macro must mean the same in both
        macros = {}
        for copy in (reference, current):
            for text in copy.values():
                for name, body in MACRO.findall(strip_comments(text)):
                    if macros.setdefault(name, body.strip()) != body.strip():
                        raise SourceError(f"macro {name} differs between the copies")

        # Write the prefixed copies and the wrapper
        reference_files, reference_names = write_copy(reference, "reference_", os.path.join(args.out, "reference"), top,
                                                      f"reference RTL of commit {args.reference}")
        current_files, current_names = write_copy(current, "current_", os.path.join(args.out, "current"), top,
                                                  f"current RTL from {args.current or 'rtl'}")
        clash = sorted(name for name, _, _ in reference_ports if name in reference_names | current_names)
        if clash:
            raise SourceError(f"ports named like a module would be renamed: {clash}")
        starts = []
        for path in paths:
            if bench_top and path.startswith(bench_top + "."):
                starts.append((path, f"$root.{path}"))
            else:
                starts.append((path, f"u_current.{rename(path, current_names, 'current_')}"))
        wrapper = os.path.abspath(os.path.join(args.out, f"{top}.sv"))
        with open(wrapper, "w") as handle:
            handle.write(wrapper_text(top, reference_parameters, reference_ports, clocks, f"commit {args.reference}",
                                      set(args.exclude), starts))
    except (SourceError, OSError, KeyError, ValueError) as error:
        print(f"lockstep: FAIL, sources: {error}")
        return 1

    # List the sources for the simulator, kit models and bench added by the caller
    with open(os.path.join(args.out, "design.f"), "w") as handle:
        for path in reference_files + current_files + [wrapper]:
            handle.write(path + "\n")
    compared = sum(1 for name, direction, _ in reference_ports if direction == "output" and name not in args.exclude)
    skipped = f", {' '.join(sorted(args.exclude))} not compared" if args.exclude else ""
    print(f"lockstep: sources in {args.out}: {len(reference_files)} reference files, {len(current_files)} current files, "
          f"{compared} outputs compared on {', '.join(clocks)}{skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
