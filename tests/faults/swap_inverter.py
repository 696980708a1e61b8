#!/usr/bin/env python3
"""deliberate test bug: swaps one inverter of a netlist for a buffer, in place.

Usage: swap_inverter.py NETLIST
The first INVx1 of the netlist becomes a BUFx2 on the same nets, so the
equivalence check must find the netlist unequal to the RTL.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    match = re.search(r"\bINVx1_ASAP7_75t_(R|L|SL)\b", text)
    if match is None:
        sys.exit("swap_inverter: no INVx1 in " + path)
    cell = f"BUFx2_ASAP7_75t_{match.group(1)}"
    text = text[:match.start()] + cell + text[match.end():]
    open(path, "w").write(text)
    print(f"swap_inverter: {match.group(0)} at offset {match.start()} is now {cell} in {path}")


main()
