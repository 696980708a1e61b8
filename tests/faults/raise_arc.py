#!/usr/bin/env python3
"""deliberate test bug: raises one setup arc of a Liberty model, in place.

Usage: raise_arc.py LIBERTY PIN PS
Adds PS to every value of the rising setup constraint of pin PIN, so that the
check of the models against flat timing must report that arc.
"""
import re
import sys


def main():
    path, pin, raise_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"raise_arc: no pin {pin} in {path}")
    setup = text.find("timing_type : setup_rising;", start)
    block = re.compile(r"rise_constraint\([^)]*\) \{\s*values\((.*?)\);", re.S)
    match = block.search(text, setup)
    if setup < 0 or match is None:
        sys.exit(f"raise_arc: no rising setup arc on {pin} in {path}")

    def raised(number):
        return f"{float(number.group(0)) + raise_ps:g}"

    values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", raised, match.group(1))
    text = text[:match.start(1)] + values + text[match.end(1):]
    open(path, "w").write(text)
    print(f"raise_arc: rising setup of {pin} raised by {raise_ps:g} ps in {path}")


main()
