#!/usr/bin/env python3
"""deliberate test bug: hangs one register on the clock root, in a DEF, in place.

Usage: early_clock.py DEF
Moves the first register clock pin of the first leaf net of the clock tree to
the net of the clk port, so that register is clocked about one insertion delay
early and the clock report must find the skew over its limit.
"""
import re
import sys


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    starts = [number for number, line in enumerate(lines) if line.startswith("NETS ")]
    if not starts:
        sys.exit("early_clock: no NETS section in " + path)
    start = starts[0]
    root = leaf = None
    for number in range(start, len(lines)):
        line = lines[number]
        if root is None and line.startswith("    - clk ( PIN clk )"):
            root = number
        if leaf is None and re.match(r"    - clknet_leaf_\S+ \(", line):
            leaf = number
        if root is not None and leaf is not None:
            break
    if root is None or leaf is None:
        sys.exit("early_clock: no clk net or no leaf net of the tree in " + path)
    sinks = list(re.finditer(r" \( (\S+) CLK \)", lines[leaf]))
    if not sinks:
        sys.exit("early_clock: the first leaf net has no register clock pin")
    sink = sinks[0]
    lines[leaf] = lines[leaf][:sink.start()] + lines[leaf][sink.end():]
    lines[root] = lines[root].replace(" ( PIN clk )", " ( PIN clk )" + sink.group(0), 1)
    open(path, "w").write("\n".join(lines))
    print(f"early_clock: {sink.group(1)} now hangs on clk in {path}")


main()
