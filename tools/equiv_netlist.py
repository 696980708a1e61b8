#!/usr/bin/env python3
"""Copies a flat netlist with some output ports taken off, for the equivalence check.

The ports become plain wires, so whatever drives them stays in the copy.
Usage: equiv_netlist.py NETLIST COPY PORT...
"""
import re
import sys


def main():
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"not ports of the netlist: {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    for port in ports:
        text, count = re.subn(
            rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
            rf"\1wire\2 {port};",
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
