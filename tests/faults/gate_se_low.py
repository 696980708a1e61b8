#!/usr/bin/env python3
"""deliberate test bug: ties the test enable of one clock gate low, in place.

Usage: gate_se_low.py NETLIST
The SE pin of the first integrated clock gate of the netlist is tied to 0, so
its registers stop shifting whenever the gate's functional enable is low, and
the scan shift simulation must find wrong bits at scan_out. The chains
themselves stay intact, so the structural trace still passes.
"""
import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    gate = re.search(r"\bICGx\w+ (\S+) +\(", text)
    if gate is None:
        sys.exit("gate_se_low: no clock gate in " + path)
    pin = re.compile(r"\.SE\(([^()]+)\)").search(text, gate.end())
    if pin is None or text.find(";", gate.end()) < pin.start():
        sys.exit(f"gate_se_low: clock gate {gate.group(1)} has no SE pin")
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    open(path, "w").write(text)
    print(f"gate_se_low: SE of {gate.group(1)} tied low in {path}")


main()
