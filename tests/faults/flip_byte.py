#!/usr/bin/env python3
"""Deliberate test bug: changes one byte of a file in place (a digit in its last third)."""

import sys

path = sys.argv[1]
with open(path, "r+b") as handle:
    data = bytearray(handle.read())
    position = len(data) * 2 // 3
    while not chr(data[position]).isdigit():
        position += 1
    data[position] = ord("0") + (data[position] - ord("0") + 1) % 10
    handle.seek(0)
    handle.write(data)
print(f"{path}: byte {position} changed")
