#!/usr/bin/env python3
"""Splice a metal-only change's routing into its DEF, and compare the result with the start."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
# a via from metal N to metal N + 1, named VIA12 to VIA89 in the kit, with a
# pad on each of the two metals
VIA = re.compile(r"^VIA(\d)(\d)$")


def sections(path):
    """Returns the DEF's lines and, for each section, its entries by name and its text."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    parsed = {}
    current = None
    entry = None
    for line in lines:
        stripped = line.strip()
        words = stripped.split()
        if current is None:
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                current = words[0]
                parsed[current] = {}
            continue
        if stripped == f"END {current}":
            current = None
            continue
        if entry is None:
            if not stripped.startswith("- "):
                continue
            entry = [words[1], [line]]
        else:
            entry[1].append(line)
        if stripped.endswith(";"):
            name, text = entry
            # blockages and vias have no unique names: they are kept in order
            if current in ("BLOCKAGES", "VIAS"):
                name = len(parsed[current])
            if name in parsed[current]:
                raise SystemExit(f"{path}: {current} entry {name} appears twice")
            parsed[current][name] = "\n".join(text)
            entry = None
    return lines, parsed


def splice(arguments):
    changed = set(open(arguments.changed).read().split())
    lines, _ = sections(arguments.changed_def)
    _, routed = sections(arguments.routed_def)
    output = []
    in_nets = False
    entry = None
    replaced = set()
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped == "END NETS":
            in_nets = False
        if not in_nets or stripped.startswith("NETS "):
            output.append(line)
            continue
        if entry is None and stripped.startswith("- "):
            entry = [stripped.split()[1], []]
        if entry is None:
            output.append(line)
            continue
        entry[1].append(line)
        if stripped.endswith(";"):
            name, text = entry
            if name in changed:
                if name not in routed["NETS"]:
                    raise SystemExit(f"changed net {name} is missing from {arguments.routed_def}")
                output.append(routed["NETS"][name])
                replaced.add(name)
            else:
                output.extend(text)
            entry = None
    missing = sorted(name for name in changed - replaced if name in routed["NETS"])
    if missing:
        raise SystemExit(f"changed nets not found in {arguments.changed_def}: {', '.join(missing[:5])}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"spliced {len(replaced)} changed nets into {arguments.output}")


def wire_length(text):
    """Wire length in DEF units by layer, and via count by name, of one net's routing."""
    lengths = {}
    vias = {}
    for statement in re.split(r"\b(?=ROUTED|NEW|FIXED|COVER)\b", text):
        match = LAYER.match(statement)
        if not match:
            continue
        layer = match.group(1)
        points = POINT.findall(statement)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            else:
                previous = (int(x), int(y))
        for word in statement.split():
            if VIA.match(word):
                vias[word] = vias.get(word, 0) + 1
    return lengths, vias


def layers_of(text):
    used = set()
    for statement in re.split(r"\b(?=ROUTED|NEW|FIXED|COVER)\b", text):
        match = LAYER.match(statement)
        # a statement with one point and a via places only the via
        if match and (len(POINT.findall(statement)) > 1 or "RECT" in statement):
            used.add(match.group(1))
        for word in statement.split():
            via = VIA.match(word)
            if via:
                used.update((f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"))
    return used


def compare(arguments):
    _, start = sections(arguments.start)
    _, final = sections(arguments.final)
    changed = set(open(arguments.changed).read().split())
    allowed = set(arguments.layers.split(","))
    faults = []

    # cells
    before = start.get("COMPONENTS", {})
    after = final.get("COMPONENTS", {})
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = []
    resized = []
    for name in set(before) & set(after):
        if before[name] == after[name]:
            continue
        master_before = before[name].split()[2]
        master_after = after[name].split()[2]
        if master_before != master_after:
            resized.append(name)
        else:
            moved.append(name)
    print(f"cells: added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            faults.append(f"{len(names)} cells {kind}, such as {names[0]}")

    # pins, supplies and the nets that the change leaves alone
    for section in ("PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
        if start.get(section, {}) != final.get(section, {}):
            faults.append(f"the {section} section differs from the start")
    nets_before = start.get("NETS", {})
    nets_after = final.get("NETS", {})
    untouched = [name for name in nets_before if name not in changed]
    differing = [name for name in untouched if nets_after.get(name) != nets_before[name]]
    new = sorted(set(nets_after) - set(nets_before) - changed)
    print(f"nets: {len(untouched)} unchanged nets compared, {len(differing)} differ; {len(changed)} changed nets")
    if differing:
        faults.append(f"{len(differing)} nets outside the change differ, such as {differing[0]}")
    if new:
        faults.append(f"{len(new)} new nets are not listed as changed, such as {new[0]}")

    # the changed nets' wiring, before and after
    totals = {}
    masks = set()
    for name in sorted(changed):
        old_layers = layers_of(nets_before.get(name, ""))
        new_layers = layers_of(nets_after.get(name, ""))
        outside = sorted(new_layers - allowed)
        if outside:
            faults.append(f"changed net {name} is routed on {', '.join(outside)}")
        if nets_before.get(name) != nets_after.get(name):
            masks |= old_layers | new_layers
        old_lengths, _ = wire_length(nets_before.get(name, ""))
        new_lengths, _ = wire_length(nets_after.get(name, ""))
        for layer in set(old_lengths) | set(new_lengths):
            entry = totals.setdefault(layer, [0, 0])
            entry[0] += old_lengths.get(layer, 0)
            entry[1] += new_lengths.get(layer, 0)
        print(f"  {name}: {sum(old_lengths.values()) / arguments.dbu:.2f} um before, "
              f"{sum(new_lengths.values()) / arguments.dbu:.2f} um after, layers {', '.join(sorted(old_layers | new_layers)) or 'none'}")
    print("changed nets' wire by layer (um): " + ", ".join(
        f"{layer} {old / arguments.dbu:.2f} -> {new / arguments.dbu:.2f}" for layer, (old, new) in sorted(totals.items())))
    order = sorted(masks, key=lambda layer: (layer[0] != "M", int(layer[1:])))
    print(f"masks changed: {', '.join(order) or 'none'}")
    if faults:
        for fault in faults:
            print(f"error: {fault}")
        print("ECO COMPARE FAIL")
        return 1
    print("ECO COMPARE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("changed_def")
    splicing.add_argument("routed_def")
    splicing.add_argument("changed")
    splicing.add_argument("output")
    comparing = commands.add_parser("compare")
    comparing.add_argument("start")
    comparing.add_argument("final")
    comparing.add_argument("changed")
    comparing.add_argument("--layers", required=True, help="layers that a changed net may be routed on, comma-separated")
    comparing.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
