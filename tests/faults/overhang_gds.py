#!/usr/bin/env python3
"""deliberate test bug: puts grid ends beyond the outline of a GDS, in place.

Usage: overhang_gds.py GDS
Adds to the top cell what release 1.0's grid left on the south edge: an M1
rail centred on the die edge (9 nm beyond it) and the end of an M5 strap
23 nm beyond it.
"""
import sys

import klayout.db as db


def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width = top.dbbox().width()
    rail = db.DBox(width / 2, -0.009, width - 1.0, 0.009)
    strap = db.DBox(width / 2 + 0.3, -0.023, width / 2 + 0.42, 5.0)
    top.shapes(layout.layer(19, 0)).insert(rail)
    top.shapes(layout.layer(50, 0)).insert(strap)
    layout.write(path)
    print(f"overhang_gds: M1 rail and M5 strap end added beyond the south edge of {path}")


if __name__ == "__main__":
    main()
