#!/usr/bin/env python3
"""deliberate test bug: builds the clock tree of a DEF slower, in place.

Usage: slow_clock_tree.py DEF
Every clock tree buffer (clkbuf_*) goes from the low to the regular Vt, and
each BUFx4 among them becomes the hold buffer HB4xp67, which has the same
width and reaches the same pin access points, so the wires still fit. The
clock report must find the insertion delay over its limit. The regular Vt
alone was not enough: on the 141.12 x 211.68 um layout it gave 349.2 ps
against the limit of 350.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    pattern = re.compile(r"^(    - clkbuf_\S+ )(BUFx\d+)_ASAP7_75t_L ", re.M)
    swaps = {"BUFx4": "HB4xp67"}
    text, count = pattern.subn(lambda match: f"{match.group(1)}{swaps.get(match.group(2), match.group(2))}_ASAP7_75t_R ", text)
    if count == 0:
        sys.exit("slow_clock_tree: no low Vt clock buffer in " + path)
    open(path, "w").write(text)
    print(f"slow_clock_tree: {count} clock buffers now in the regular Vt, the BUFx4 ones as HB4xp67, in {path}")


main()
