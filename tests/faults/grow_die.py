#!/usr/bin/env python3
"""deliberate test bug: grows the outline of a DEF, in place, by whole steps.

Usage: grow_die.py DEF STEPS
Each step adds 2.16 um (eight rows) to the height and 1.44 um to the width,
so the aspect ratio stays at 1.5, and the new rows copy the top ones. Two
steps put the die over the area goal and the utilization under 54%.
"""
import re
import sys


def main():
    path, steps = sys.argv[1], int(sys.argv[2])
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grow_y = round(2.16 * units) * steps
    grow_x = round(1.44 * units) * steps
    row_height = round(0.27 * units)

    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
    if not die:
        sys.exit("grow_die: no DIEAREA of two points in " + path)
    width, height = int(die.group(1)) + grow_x, int(die.group(2)) + grow_y
    text = text[:die.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;" + text[die.end():]

    rows = re.findall(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    if not rows:
        sys.exit("grow_die: no ROW lines in " + path)
    top = max(int(row[3]) for row in rows)
    top_rows = [row for row in rows if int(row[3]) == top]
    added = []
    for index in range(1, 8 * steps + 1):
        y = top + index * row_height
        for number, (name, site, x, _, orient, count, step) in enumerate(top_rows):
            flipped = orient if index % 2 == 0 else ("N" if orient == "FS" else "FS")
            added.append(f"ROW ROW_GROWN_{index}_{number} {site} {x} {y} {flipped} DO {count} BY 1 STEP {step} 0 ;")
    last = list(re.finditer(r"^ROW .*$", text, re.M))[-1]
    text = text[:last.end()] + "\n" + "\n".join(added) + text[last.end():]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
