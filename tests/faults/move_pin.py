#!/usr/bin/env python3
"""deliberate test bug: moves one pin of a DEF, in place, off its mirror pair.

Usage: move_pin.py DEF PIN NM
Shifts the placed or fixed location of pin PIN up by NM nanometres, so that
the floorplan check must report a broken west and east pair.
"""
import re
import sys


def main():
    path, pin, shift_nm = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = open(path).read().split("\n")
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        sys.exit("move_pin: no UNITS line in " + path)
    shift = shift_nm * units // 1000
    header = re.compile(r"\s*- " + re.escape(pin) + r" \+ NET ")
    inside = False
    for number, line in enumerate(lines):
        if header.match(line):
            inside = True
            continue
        if inside:
            match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) .*)", line)
            if match:
                y = int(match.group(3)) + shift
                lines[number] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}"
                open(path, "w").write("\n".join(lines))
                print(f"move_pin: {pin} moved up by {shift_nm} nm in {path}")
                return
            if re.match(r"\s*- ", line):
                break
    sys.exit(f"move_pin: no placed pin {pin} in {path}")


main()
