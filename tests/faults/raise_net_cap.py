#!/usr/bin/env python3
"""deliberate test bug: adds capacitance to one net of a SPEF, in place.

Usage: raise_net_cap.py SPEF NET FF
Adds FF femtofarads to the first grounded capacitance of NET and to its total,
so that flat timing on this SPEF must differ from sign-off's own extraction
on every path through NET.
"""
import re
import sys


def main():
    path, net, added_ff = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(path).read().split("\n")
    scale = None
    for line in lines:
        match = re.match(r"\*C_UNIT (\S+) (FF|PF)$", line)
        if match:
            scale = float(match.group(1)) * (1.0 if match.group(2) == "FF" else 1000.0)
            break
    if scale is None:
        sys.exit("raise_net_cap: no *C_UNIT line in " + path)
    added = added_ff / scale

    name = net
    for line in lines:
        if line.endswith(" " + net) and re.match(r"\*\d+ ", line):
            name = line.split()[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    header = None
    for number, line in enumerate(lines):
        fields = line.split()
        if header is None:
            if len(fields) == 3 and fields[0] == "*D_NET" and fields[1] == name:
                header = number
            continue
        if len(fields) == 3 and re.match(r"\d+$", fields[0]):
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) + added:g}"
            total = lines[header].split()
            lines[header] = f"*D_NET {name} {float(total[2]) + added:g}"
            open(path, "w").write("\n".join(lines))
            print(f"raise_net_cap: {net} ({name}) carries {added_ff:g} fF more in {path}")
            return
        if fields[:1] in (["*RES"], ["*END"]):
            break
    sys.exit(f"raise_net_cap: no net {net} with a grounded capacitance in {path}")


main()
