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
        old_statements = {statement for _, statement in statements_of(nets_before.get(name, ""))[1]}
        new_statements = {statement for _, statement in statements_of(nets_after.get(name, ""))[1]}
        added = " ".join("NEW " + statement for statement in new_statements - old_statements)
        cut = " ".join("NEW " + statement for statement in old_statements - new_statements)
        outside = sorted(layers_of(added) - allowed)
        if outside:
            faults.append(f"changed net {name} has new wiring on {', '.join(outside)}")
        masks |= layers_of(added) | layers_of(cut)
        old_layers = layers_of(nets_before.get(name, ""))
        new_layers = layers_of(nets_after.get(name, ""))
        old_lengths, _ = wire_length(nets_before.get(name, ""))
        new_lengths, _ = wire_length(nets_after.get(name, ""))
        for layer in set(old_lengths) | set(new_lengths):
            entry = totals.setdefault(layer, [0, 0])
            entry[0] += old_lengths.get(layer, 0)
            entry[1] += new_lengths.get(layer, 0)
        added_length = sum(wire_length(added)[0].values()) / arguments.dbu
        cut_length = sum(wire_length(cut)[0].values()) / arguments.dbu
        print(f"  {name}: {sum(old_lengths.values()) / arguments.dbu:.2f} um before, "
              f"{sum(new_lengths.values()) / arguments.dbu:.2f} um after ({added_length:.2f} added, {cut_length:.2f} cut, "
              f"{len(new_statements & old_statements)} of {len(old_statements)} statements kept), "
              f"layers {', '.join(sorted(old_layers | new_layers)) or 'none'}")
    print("changed nets' wire by layer (um): " + ", ".join(
        f"{layer} {old / arguments.dbu:.2f} -> {new / arguments.dbu:.2f}" for layer, (old, new) in sorted(totals.items())))
    # every changed net joins all of its pins, through its wiring
    if arguments.pins:
        pins = {}
        for line in open(arguments.pins):
            words = line.split()
            if len(words) == 8 and words[1] == "kept":
                pins.setdefault(words[0], []).append((words[2], (words[3],) + tuple(int(value) for value in words[4:])))
        opens = []
        for name in sorted(changed):
            owned = pins.get(name, []) + [(f"PIN{index}", box) for index, box in enumerate(pin_boxes(final.get("PINS", {}), name))]
            if len({owner for owner, _ in owned}) < 2:
                continue
            ends = [box for _, box in owned]
            shapes = []
            owners = []
            for index, (_, statement) in enumerate(statements_of(nets_after.get(name, ""))[1]):
                for shape in shapes_of(statement)[0]:
                    shapes.append(shape)
                    owners.append(index)
            nodes = shapes + ends
            group = list(range(len(nodes)))

            def root(index):
                while group[index] != index:
                    group[index] = group[group[index]]
                    index = group[index]
                return index

            for i in range(len(nodes)):
                for j in range(i + 1, len(nodes)):
                    if touch(nodes[i], nodes[j]):
                        group[root(i)] = root(j)
            # the shapes of one statement (a via's two pads) and of one pin are one node
            first = {}
            for k, owner in enumerate(owners):
                if owner in first:
                    group[root(k)] = root(first[owner])
                else:
                    first[owner] = k
            first = {}
            for k, (owner, _) in enumerate(owned):
                if owner in first:
                    group[root(len(shapes) + k)] = root(len(shapes) + first[owner])
                else:
                    first[owner] = k
            pin_roots = {root(len(shapes) + k) for k in range(len(ends))}
            if len(pin_roots) > 1:
                opens.append(f"{name} ({len(pin_roots)} separate parts)")
        print(f"connectivity: {len(opens)} of {len(changed)} changed nets open")
        if opens:
            faults.append(f"changed nets not joined to all their pins: {', '.join(opens[:5])}")
    else:
        faults.append("no pin shapes given, so the changed nets' connectivity is unchecked")

    order = sorted(masks, key=lambda layer: (layer[0] != "M", int(layer[1:])))
    print(f"masks changed: {', '.join(order) or 'none'}")
    if faults:
        for fault in faults:
            print(f"error: {fault}")
        print("ECO COMPARE FAIL")
        return 1
    print("ECO COMPARE PASS")
    return 0


WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def statements_of(text):
    """A net's entry split into its head (name and connections) and its routing statements."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text)
    if not match:
        return text.rstrip().rstrip(";").rstrip(), []
    head = text[: match.start()].rstrip()
    body = text[match.start() :].strip().rstrip(";").strip()
    parts = re.split(r"\s+NEW\s+", body)
    first = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s+", "", parts[0])
    kind = match.group(1)
    return head, [(kind, part.strip()) for part in [first] + parts[1:]]


def shapes_of(statement):
    """Rectangles by metal layer that one routing statement draws, in DEF units."""
    words = statement.split()
    layer = words[0]
    points = []
    previous = None
    for x, y in POINT.findall(statement):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y))
        previous = (x, y)
    shapes = []
    half = WIDTHS.get(layer, 18) // 2
    if len(points) > 1:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    if rect and points:
        x, y = points[-1]
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        # a patch belongs to the wire or via at its point
        shapes.append((layer, x - half, y - half, x + half, y + half))
    via = None
    for word in words:
        match = VIA.match(word)
        if match and points:
            x, y = points[-1]
            via = (int(match.group(1)), x, y)
            for metal in match.groups():
                shapes.append((f"M{metal}", x - half, y - half, x + half, y + half))
    if len(points) == 1 and not rect and not via:
        x, y = points[0]
        shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes, via


def endpoints(statement):
    points = []
    previous = None
    for x, y in POINT.findall(statement):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y))
        previous = (x, y)
    return points[0], points[-1]


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_boxes(pins_section, net):
    """Boxes of the block pins of a net, from the DEF's PINS section."""
    boxes = []
    for text in pins_section.values():
        if not re.search(rf"\+\s*NET\s+{re.escape(net)}\s", text + " "):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            px, py = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            size = max(abs(int(x1)), abs(int(x2)), abs(int(y1)), abs(int(y2)))
            boxes.append((layer, px - size, py - size, px + size, py + size))
    return boxes


def trim(arguments):
    """Cuts back, on each net that lost pins, the wiring that led only to them."""
    removed = {}
    kept_pins = {}
    for line in open(arguments.pins):
        words = line.split()
        if len(words) != 8:
            continue
        shape = (words[3],) + tuple(int(value) for value in words[4:])
        (removed if words[1] == "removed" else kept_pins).setdefault(words[0], []).append(shape)
    lines, parsed = sections(arguments.changed_def)
    replaced = {}
    for name, boxes in removed.items():
        text = parsed["NETS"].get(name)
        if text is None:
            continue
        head, statements = statements_of(text)
        if not statements:
            continue
        drawn = [shapes_of(statement) for _, statement in statements]

        # A shape on a pin that stays ends the wire. One on a pin that left
        # the net goes, whatever else it touches, or it would short that pin.
        ends = kept_pins.get(name, []) + pin_boxes(parsed.get("PINS", {}), name)
        terminals = set()
        cut_first = set()
        for index, (shapes, _) in enumerate(drawn):
            on_kept = any(touch(shape, pin) for shape in shapes for pin in ends)
            on_removed = any(touch(shape, pin) for shape in shapes for pin in boxes)
            if on_removed and on_kept:
                raise SystemExit(f"{name}: statement {statements[index][1]} touches a pin that stays and one that left")
            if on_removed:
                cut_first.add(index)
            elif on_kept:
                terminals.add(index)
        neighbours = {index: set() for index in range(len(drawn))}
        for i in range(len(drawn)):
            for j in range(i + 1, len(drawn)):
                if any(touch(a, b) for a in drawn[i][0] for b in drawn[j][0]):
                    neighbours[i].add(j)
                    neighbours[j].add(i)
        # A shape goes when it meets one other shape or none, a segment also
        # when nothing meets one of its ends, and a via when nothing meets one
        # of its two metals.
        def dangling(index):
            if len(neighbours[index] & kept) <= 1:
                return True
            statement = statements[index][1]
            shapes, via = drawn[index]
            others = [shape for other in kept - {index} for shape in drawn[other][0]]
            points = [(int(x), int(y)) for x, y in POINT.findall(statement.replace("*", "0"))]
            layer = statement.split()[0]
            half = WIDTHS.get(layer, 18) // 2
            if via:
                metals = {f"M{via[0]}", f"M{via[0] + 1}"}
                return any(not any(touch(shape, other) for shape in shapes if shape[0] == metal for other in others) for metal in metals)
            if len(points) > 1:
                first, last = endpoints(statement)
                for x, y in (first, last):
                    end = (layer, x - half, y - half, x + half, y + half)
                    if not any(touch(end, other) for other in others):
                        return True
                return False
            return not any(touch(shape, other) for shape in shapes for other in others)

        kept = set(range(len(drawn))) - cut_first
        changed = True
        while changed:
            changed = False
            for index in sorted(kept):
                if index not in terminals and dangling(index):
                    kept.discard(index)
                    changed = True
        cut = len(statements) - len(kept)
        body = [statements[index] for index in sorted(kept)]
        if body:
            routing = "\n      + " + body[0][0] + " " + body[0][1] + "".join("\n      NEW " + statement for _, statement in body[1:])
        else:
            routing = ""
        replaced[name] = head + routing + " ;"
        print(f"{name}: {cut} of {len(statements)} routing statements cut, {len(kept)} kept")

    output = []
    in_nets = False
    entry = None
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
            output.append(replaced[name] if name in replaced else "\n".join(text))
            entry = None
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))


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
    comparing.add_argument("--pins", help="pin shapes of the changed nets: NET kept|removed LAYER X1 Y1 X2 Y2")
    trimming = commands.add_parser("trim")
    trimming.add_argument("changed_def")
    trimming.add_argument("pins", help="pin shapes of the changed nets: NET kept|removed LAYER X1 Y1 X2 Y2")
    trimming.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
        return 0
    if arguments.command == "trim":
        trim(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
