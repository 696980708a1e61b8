#!/usr/bin/env python3
"""deliberate test bug: builds the clock tree of a DEF in the regular Vt, in place.

Usage: slow_clock_tree.py DEF
Every clock tree buffer (clkbuf_*) in the low Vt becomes its regular Vt twin.
ASAP7 draws both flavors alike, so placement and wires still fit, and every
stage of the tree gets slower by about the same share: the clock report must
find the insertion delay over its limit while skew stays near its old value.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    pattern = re.compile(r"^(    - clkbuf_\S+ \w+_ASAP7_75t_)L ", re.M)
    text, count = pattern.subn(r"\1R ", text)
    if count == 0:
        sys.exit("slow_clock_tree: no low Vt clock buffer in " + path)
    open(path, "w").write(text)
    print(f"slow_clock_tree: {count} clock buffers now in the regular Vt in {path}")


main()
