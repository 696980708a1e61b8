#!/usr/bin/env python3
"""deliberate test bug: ties the clock pin of one scan flop low, in place.

Usage: flop_clock_stuck.py NETLIST
The CLK pin of the first scan flop of the netlist is tied to 0. Its chain is
still wired through it, so the structural trace passes, but the flop never
shifts, and the scan shift simulation must find wrong bits at scan_out.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    flop = re.search(r"\bSDFH\w+ (\S+) +\(", text)
    if flop is None:
        sys.exit("flop_clock_stuck: no scan flop in " + path)
    pin = re.compile(r"\.CLK\(([^()]+)\)").search(text, flop.end())
    if pin is None or text.find(";", flop.end()) < pin.start():
        sys.exit(f"flop_clock_stuck: scan flop {flop.group(1)} has no CLK pin")
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    open(path, "w").write(text)
    print(f"flop_clock_stuck: CLK of {flop.group(1)} tied low in {path}")


main()
