#!/usr/bin/env python3
"""How much of a change's new wiring lies in the windows of one sign-off DRC run.

Usage: drc_windows.py DEF CHANGED_NETS DRC_FOLDER...
Each DRC_FOLDER holds the window*.gds clips of one DRC run. The last line
gives the share that the windows of all runs together hold. A clip keeps whole
the long shapes that cross it (straps, rails), so its window is taken as the
bounding box of its layer with the most shapes, halo included.
"""

import glob
import os
import re
import sys

import klayout.db as db

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_points(def_path, names):
    """Points every 0.25 um along the wiring of each named net, in um."""
    points = {}
    units = 1000
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped == "END NETS":
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else None
            if current is None:
                continue
            previous = None
            for x, y in POINT.findall(stripped):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is None:
                    points.setdefault(current, []).append((x / units, y / units))
                else:
                    steps = max(1, round(max(abs(x - previous[0]), abs(y - previous[1])) / units / 0.25))
                    for step in range(1, steps + 1):
                        points.setdefault(current, []).append((
                            (previous[0] + (x - previous[0]) * step / steps) / units,
                            (previous[1] + (y - previous[1]) * step / steps) / units))
                previous = (x, y)
    return points


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    densest = max(layout.layer_indexes(), key=lambda index: top.shapes(index).size())
    return top.dbbox_per_layer(densest)


def main():
    def_path, nets_path = sys.argv[1:3]
    folders = sys.argv[3:]
    if not folders:
        sys.exit("no DRC folder given")
    names = set(open(nets_path).read().split())
    points = net_points(def_path, names)
    if not points:
        sys.exit(f"no wiring of the changed nets in {def_path}")
    seen = {name: [False] * len(points[name]) for name in points}
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.findall(r"\d+", os.path.basename(p))[0]))
        if not paths:
            sys.exit(f"no window*.gds in {folder}")
        windows = [(os.path.basename(path), window_box(path)) for path in paths]
        print(f"== {folder}: {len(windows)} windows")
        total = 0
        inside = 0
        for name in sorted(points):
            hits = set()
            count = 0
            for index, (x, y) in enumerate(points[name]):
                found = [window for window, box in windows if box.contains(db.DPoint(x, y))]
                hits.update(found)
                count += bool(found)
                seen[name][index] = seen[name][index] or bool(found)
            total += len(points[name])
            inside += count
            print(f"{name}: {100.0 * count / len(points[name]):.0f}% of its wiring in drawn windows"
                  f"{' (' + ', '.join(sorted(hits)) + ')' if hits else ''}")
        print(f"{100.0 * inside / total:.0f}% of the changed nets' wiring lies in this run's windows")
    covered = sum(sum(flags) for flags in seen.values())
    total = sum(len(flags) for flags in seen.values())
    missed = [name for name, flags in sorted(seen.items()) if not all(flags)]
    print(f"all {len(folders)} runs: {100.0 * covered / total:.0f}% of the changed nets' wiring lies in a drawn window"
          f"{'; not wholly: ' + ', '.join(missed) if missed else ''}")


if __name__ == "__main__":
    main()
