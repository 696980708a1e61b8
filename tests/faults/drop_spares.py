#!/usr/bin/env python3
"""deliberate test bug: removes spare groups from a DEF, in place.

Usage: drop_spares.py DEF FIRST LAST
Deletes the components of spare groups FIRST to LAST (spare_gNN_*), as if the
grid over the channels between the RAMs had not been placed.
"""
import re
import sys


def main():
    path, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    lines = open(path).read().split("\n")
    kept = []
    removed = 0
    section = None
    for line in lines:
        if re.match(r"(END )?COMPONENTS", line):
            section = None if line.startswith("END") else "components"
        match = re.match(r"\s+- spare_g(\d+)_\S+ ", line)
        if section and match and first <= int(match.group(1)) <= last:
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        sys.exit(f"drop_spares: no spare groups {first} to {last} in {path}")
    text = "\n".join(kept)
    # and their pins on nets
    text = re.sub(r"\( spare_g(\d+)_\S+ \S+ \)",
                  lambda match: "" if first <= int(match.group(1)) <= last else match.group(0), text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - removed} ;" + text[count.end():]
    open(path, "w").write(text)
    print(f"drop_spares: {removed} cells of spare groups {first} to {last} removed from {path}")


if __name__ == "__main__":
    main()
