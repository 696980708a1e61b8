#!/usr/bin/env python3
"""deliberate test bug: moves one register of a DEF far away, in place.

Usage: move_port_register.py DEF INSTANCE
Puts INSTANCE on the run of filler cells that lies furthest from it, with the
fillers under it removed, so that the clock report must find a port register
too far from its pin. The extraction refuses wires that no longer meet a
moved cell's pins, so the routing of every signal net is removed as well, and
the report then estimates the wires from placement.
"""
import re
import sys

COMPONENT = re.compile(r"    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    path, instance = sys.argv[1], sys.argv[2]
    lines = open(path).read().split("\n")
    units = next((int(match.group(1)) for line in lines
                  if (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line))), None)
    if units is None:
        sys.exit("move_port_register: no UNITS line in " + path)
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    # cells by row
    rows = {}
    moved = None
    for number in range(start + 1, end):
        match = COMPONENT.match(lines[number])
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        cell = (int(x), number, name, master, orient)
        rows.setdefault(int(y), []).append(cell)
        if name == instance:
            moved = cell, int(y)
    if moved is None:
        sys.exit(f"move_port_register: no placed instance {instance} in {path}")
    (old_x, old_number, _, _, _), old_y = moved
    for cells in rows.values():
        cells.sort()
    width = min(x for x, *_ in rows[old_y] if x > old_x) - old_x

    # the run of fillers furthest from the instance that it fits on
    best = None
    for y, cells in rows.items():
        for index, (x, _, _, master, orient) in enumerate(cells):
            if not is_fill(master) or (index and is_fill(cells[index - 1][3])):
                continue
            following = index
            while following < len(cells) and is_fill(cells[following][3]):
                following += 1
            if following == len(cells) or cells[following][0] - x < width:
                continue
            distance = abs(x - old_x) + abs(y - old_y)
            if best is None or distance > best[0]:
                best = (distance, x, y, orient)
    if best is None:
        sys.exit(f"move_port_register: no run of fillers wide enough for {instance} in {path}")
    distance, new_x, new_y, orient = best

    covered = {number for x, number, _, master, _ in rows[new_y] if is_fill(master) and new_x <= x < new_x + width}
    lines[old_number] = re.sub(r"\( -?\d+ -?\d+ \) \S+ ;$", f"( {new_x} {new_y} ) {orient} ;", lines[old_number])
    lines[start] = re.sub(r"\d+", lambda match: str(int(match.group()) - len(covered)), lines[start], count=1)

    # signal routing out
    kept = []
    inside = False
    for number, line in enumerate(lines):
        if number in covered:
            continue
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and re.match(r"\s*(\+ ROUTED|NEW) ", line):
            if line.rstrip().endswith(";"):
                kept[-1] += " ;"
            continue
        kept.append(line)
    open(path, "w").write("\n".join(kept))
    print(f"move_port_register: {instance} moved from ({old_x} {old_y}) to ({new_x} {new_y}), "
          f"{distance / units:.1f} um, over {len(covered)} fillers; signal routing removed in {path}")


main()
