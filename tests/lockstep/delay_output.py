#!/usr/bin/env python3
"""Copy of the RTL with one output delayed by a clock cycle"""

import argparse
import json
import os
import re
import sys

from build_sources import SourceError, read_header, strip_comments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL files, clocks and reset")
    parser.add_argument("--output", required=True, help="port to delay, or one bit of it, such as ro_data[17]")
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        top = design["top"]
        clock = design["clocks"][0]["port"]
        reset = design["reset"]["port"]
        active_low = design["reset"]["active"] == "low"
        found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", args.output)
        if not found:
            raise SourceError(f"cannot read the output {args.output}")
        port, bit = found.group(1), found.group(2)

        # Copy the RTL with the top renamed
        os.makedirs(args.out, exist_ok=True)
        inner = f"{top}_undelayed"
        header = None
        for path in design["files"]:
            text = open(path).read()
            if re.search(rf"\bmodule\s+{top}\b", strip_comments(text)):
                header = read_header(text, top, path)
                text, count = re.subn(rf"\bmodule(\s+){top}\b", rf"module\g<1>{inner}", text, count=1)
                if count != 1:
                    raise SourceError(f"{path}: module {top} not renamed")
            with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
                handle.write(text)
        if header is None:
            raise SourceError(f"no module {top} in the design's files")
        parameters, ports = header
        widths = {name: dims for name, direction, dims in ports if direction == "output"}
        if port not in widths:
            raise SourceError(f"{port} is not an output of {top}")
        if bit is not None and not widths[port]:
            raise SourceError(f"{port} has no bits to select")
    except (SourceError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"delay_output: FAIL, {error}")
        return 1

    # Write a new top that delays the output on the core clock
    dims = widths[port]
    selected = f"undelayed_{port}[{bit}]" if bit is not None else f"undelayed_{port}"
    delayed_dims = "" if bit is not None else dims
    reset_test = f"!{reset}" if active_low else reset
    reset_edge = f"negedge {reset}" if active_low else f"posedge {reset}"
    lines = [f"// {top} with {args.output} delayed by one {clock} cycle", "", f"module {top}" + (" #(" if parameters else " (")]
    if parameters:
        lines.append(",\n".join(f"  parameter {kind + ' ' if kind else ''}{name} = {value}" for name, kind, value in parameters))
        lines.append(") (")
    lines.append(",\n".join(f"  {direction} logic {d + ' ' if d else ''}{name}" for name, direction, d in ports))
    lines += [");", "", f"  logic {dims + ' ' if dims else ''}undelayed_{port};", f"  logic {delayed_dims + ' ' if delayed_dims else ''}delayed;", ""]
    overrides = ", ".join(f".{name}({name})" for name, _, _ in parameters)
    lines.append(f"  {inner} {'#(' + overrides + ') ' if overrides else ''}u_undelayed (")
    lines.append(",\n".join(f"    .{name}({'undelayed_' + name if name == port else name})" for name, _, _ in ports))
    lines += ["  );", ""]
    lines += [
        f"  always_ff @(posedge {clock} or {reset_edge})",
        f"    if ({reset_test}) delayed <= '0;",
        f"    else delayed <= {selected};",
        "",
        "  always_comb begin",
        f"    {port} = undelayed_{port};",
        f"    {port}{'[' + bit + ']' if bit is not None else ''} = delayed;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    target = os.path.join(args.out, f"{top}_delayed_output.sv")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"delay_output: {args.output} delayed by one {clock} cycle in the copy {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
