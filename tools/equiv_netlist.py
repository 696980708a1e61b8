#!/usr/bin/env python3
"""Copies a flat netlist with some output ports taken off, for the equivalence check.

The ports become plain wires, so whatever drives them stays in the copy.
Usage: equiv_netlist.py NETLIST COPY PORT... [--rename FILE]

--rename takes lines 'INSTANCE NEW_NAME': a spare flop that a metal-only
change uses gets the name of the register that it stands for, which the
checker's search then pairs by name. Nothing is believed from a name.
"""
import re
import sys


def rename(text, pairs):
    for old, new in pairs:
        text, count = re.subn(rf"(?<=\s){re.escape(old)}(?=\s*\()", lambda _: f"\\{new} ", text)
        if count != 1:
            sys.exit(f"instance {old} appears {count} times, not once")
    return text


def main():
    arguments = sys.argv[1:]
    pairs = []
    if "--rename" in arguments:
        position = arguments.index("--rename")
        with open(arguments[position + 1]) as handle:
            pairs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        del arguments[position : position + 2]
    source, copy, ports = arguments[0], arguments[1], set(arguments[2:])
    text = rename(open(source).read(), pairs)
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
