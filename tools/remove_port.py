#!/usr/bin/env python3
"""Remove output ports from a flat gate netlist."""

import re
import sys


def remove_port(text, port):
    # Drop the port from the module header
    header_end = text.index(";")
    header = text[:header_end]
    body = text[header_end:]
    names = re.compile(r"(,\s*)?\b%s\b(\s*,)?" % re.escape(port))
    match = names.search(header, header.index("("))
    if match is None:
        raise SystemExit("remove_port: %s is not a port of the module" % port)
    joined = ", " if match.group(1) and match.group(2) else ""
    header = header[:match.start()] + joined + header[match.end():]

    # Drop its declaration
    declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?\\?%s\s*;\s*\n" % re.escape(port), re.M)
    body, count = declaration.subn("", body)
    if count != 1:
        raise SystemExit("remove_port: no single output declaration of %s" % port)

    # Leave its drivers unconnected
    pins = re.compile(r"\(\s*\\?%s(\s*\[\d+\])?\s*\)" % re.escape(port))
    body = pins.sub("()", body)
    assigns = re.compile(r"^\s*assign\s+\\?%s\b[^;]*;\s*\n" % re.escape(port), re.M)
    body = assigns.sub("", body)
    # Look for the port among plain names, and among escaped names only as the whole name, since the router
    # names a net that it splits off a port net after the port (such as \\scan_out[8]_internal)
    plain = re.sub(r"\\\S+", " ", body)
    escaped = re.compile(r"\\%s(\[\d+\])?\s" % re.escape(port))
    if re.search(r"\b%s\b" % re.escape(port), plain) or escaped.search(body):
        raise SystemExit("remove_port: %s is still read or driven" % port)
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_port.py IN.v OUT.v PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        print("remove_port: removing %s" % port)
        text = remove_port(text, port)
    with open(target, "w") as handle:
        handle.write(text)
    print("remove_port: wrote %s" % target)


if __name__ == "__main__":
    main()
