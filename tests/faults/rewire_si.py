#!/usr/bin/env python3
"""deliberate test bug: rewires one scan input of a netlist, in place.

Usage: rewire_si.py NETLIST
The SI pin of the second scan flop takes the net of the first flop's SI, so
one chain skips its links and the scan shift check must fail.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    pins = list(re.finditer(r"\.SI\(([^()]+)\)", text))
    if len(pins) < 2:
        sys.exit("rewire_si: fewer than two SI pins in " + path)
    first, second = pins[0], pins[1]
    if first.group(1) == second.group(1):
        sys.exit("rewire_si: the first two SI pins already share a net")
    text = text[:second.start(1)] + first.group(1) + text[second.end(1):]
    open(path, "w").write(text)
    print(f"rewire_si: SI net {second.group(1)} replaced by {first.group(1)} in {path}")


main()
