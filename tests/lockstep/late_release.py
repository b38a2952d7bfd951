#!/usr/bin/env python3
"""Copy of the RTL whose datapath leaves each core reset one cycle late"""

import argparse
import json
import os
import re
import sys

from build_sources import SourceError, balanced, read_header, strip_comments

def blank_comments(text):
    """Comments replaced by spaces, so that positions match the original text."""
    return re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.DOTALL)


INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b(\w+)\s*\(\s*\.\w+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL files and clocks")
    parser.add_argument("--net", required=True, help="net of the top that resets or holds the datapath")
    parser.add_argument("--core-reset", required=True, help="net of the top that carries the synchronized core reset")
    parser.add_argument("--keep", action="append", default=[], metavar="INSTANCE",
                        help="instance that stays on the net, such as the configuration ring")
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        top = design["top"]
        clock = design["clocks"][0]["port"]
        sources = {path: open(path).read() for path in design["files"]}

        # Port directions of every module, to move only the inputs
        directions = {}
        for path, text in sources.items():
            for name in re.findall(r"^\s*module\s+(\w+)", strip_comments(text), re.MULTILINE):
                _, ports = read_header(text, name, path)
                directions[name] = {port: direction for port, direction, _ in ports}
        if top not in directions:
            raise SourceError(f"no module {top} in the design's files")

        # Find the top's text; comments are blanked so that positions stay
        path = next(path for path, text in sources.items() if re.search(rf"\bmodule\s+{top}\b", strip_comments(text)))
        text = sources[path]
        plain = blank_comments(text)
        start = re.search(rf"\bmodule\s+{top}\b", plain).start()
        end = plain.index("endmodule", start)
        header_end = plain.index(";", balanced(plain, plain.index("(", plain.index(top, start) + len(top)))[1] - 1) + 1
        for net in (args.net, args.core_reset):
            if not re.search(rf"\blogic\b[^;]*\b{net}\b", plain[header_end:end]):
                raise SourceError(f"{top} declares no net {net}")

        # Move the datapath's inputs on the net to the late copy
        late = f"{args.net}_late"
        edits, moved, kept = [], [], []
        instances = list(INSTANCE.finditer(plain, header_end, end))
        for index, instance in enumerate(instances):
            module, name = instance.group(1), instance.group(2)
            stop = instances[index + 1].start() if index + 1 < len(instances) else end
            for connection in re.finditer(rf"\.(\w+)\s*\(\s*({args.net})\s*\)", plain[instance.start():stop]):
                if module not in directions:
                    raise SourceError(f"{name}: module {module} not found")
                if directions[module].get(connection.group(1)) != "input":
                    continue
                if name in args.keep:
                    kept.append(name)
                    continue
                edits.append((instance.start() + connection.start(2), instance.start() + connection.end(2)))
                moved.append(f"{name}.{connection.group(1)}")
        unknown = sorted(set(args.keep) - {instance.group(2) for instance in instances})
        if unknown:
            raise SourceError(f"instances to keep not found in {top}: {unknown}")
        if not moved:
            raise SourceError(f"no instance input of {top} is connected to {args.net}")
    except (SourceError, OSError, KeyError, IndexError, ValueError, StopIteration) as error:
        print(f"late_release: FAIL, {error}")
        return 1

    # Write the copy: the late copy of the net is declared after the header and driven before endmodule
    declarations = [
        "",
        "  // Late release after a core reset",
        "  logic core_release_late;",
        f"  logic {late};",
    ]
    logic = [
        "  // Hold the datapath one cycle longer after a core reset",
        f"  always_ff @(posedge {clock} or negedge {args.core_reset})",
        f"    if (!{args.core_reset}) core_release_late <= 1'b0;",
        "    else core_release_late <= 1'b1;",
        "",
        f"  assign {late} = {args.net} & core_release_late;",
        "",
        "",
    ]
    for first, last in reversed(edits):
        text = text[:first] + late + text[last:]
        end += len(late) - (last - first)
    text = text[:end] + "\n".join(logic) + text[end:]
    text = text[:header_end] + "\n".join(declarations) + text[header_end:]
    os.makedirs(args.out, exist_ok=True)
    for source, content in sources.items():
        with open(os.path.join(args.out, os.path.basename(source)), "w") as handle:
            handle.write(text if source == path else content)
    print(f"late_release: {len(moved)} inputs on {args.net} released one {clock} cycle after {args.core_reset} in "
          f"{args.out}: {' '.join(moved)}" + (f"; kept on {args.net}: {' '.join(sorted(set(kept)))}" if kept else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
