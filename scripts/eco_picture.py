#!/usr/bin/env python3
# Picture of the region that a metal-only change touches: its nets before and after, and the spares it takes

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LAYER_COLORS = {
    "M1": 0x17becf,
    "M2": 0x1f77b4,
    "M3": 0xd62728,
    "M4": 0x2ca02c,
    "M5": 0xff7f0e,
    "M6": 0x8c564b,
    "M7": 0xe377c2,
    "M8": 0xbcbd22,
    "M9": 0x7f7f7f,
}
SPARE_COLOR = 0x9e4fd8
USED_FILL = 0xffe08a
MARGIN_UM = 4.0


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def is_spare(name):
    return re.fullmatch(r"spare_g\d+_[A-Za-z0-9]+_\d+", name) is not None


parser = argparse.ArgumentParser(description="Picture of a metal-only change around the spare cells it uses.")
parser.add_argument("changed_def")
parser.add_argument("start_def")
parser.add_argument("changed_nets")
parser.add_argument("spares_used")
parser.add_argument("image")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--size", type=int, default=1200, help="pixels on the long side")
args = parser.parse_args()
for path in [args.changed_def, args.start_def, args.changed_nets, args.spares_used] + args.lef:
    if not os.path.isfile(path):
        fail(f"no file '{path}'")

# LEF: routing widths, fixed vias, cell sizes
routing = []
widths_um = {}
lef_vias = {}
masters = {}
for lef in args.lef:
    block = None
    name = None
    via_layer = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = name = words[0]
                elif words[0] in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        lef_vias[name] = {"layers": [], "rects": {}}
                        via_layer = None
                    elif block == "MACRO":
                        masters[name] = {"size": (0.0, 0.0), "class": ""}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE" and words[1] == "ROUTING" and name not in routing:
                    routing.append(name)
                elif words[0] == "WIDTH" and len(words) > 2 and words[2] == ";" and name not in widths_um:
                    widths_um[name] = float(words[1])
            elif block == "VIA":
                if words[0] == "LAYER":
                    via_layer = words[1]
                    lef_vias[name]["layers"].append(via_layer)
                elif words[0] == "RECT" and via_layer:
                    lef_vias[name]["rects"].setdefault(via_layer, []).append(tuple(float(word) for word in words[1:5]))
            elif block == "MACRO":
                if words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
if not routing:
    fail("no routing layers in the LEF files (is the technology LEF given?)")
widths_um = {layer: width for layer, width in widths_um.items() if layer in routing}

wanted = []
with open(args.changed_nets) as stream:
    for line in stream:
        if line.strip() and not line.startswith("#"):
            wanted.append(line.split()[0])
if not wanted:
    fail(f"no nets in {args.changed_nets}")
wanted_set = set(wanted)


def metals_of(via):
    # The two metals of a via, lower first, from its definition's layers.
    layers = [layer for layer in via["layers"] if layer in routing]
    return sorted(set(layers), key=routing.index)


def via_from_def(words):
    via = {"layers": [], "cut": None}
    cuts = []
    cut_size = spacing = None
    rows = columns = 1
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("RECT", "POLYGON") and index + 1 < len(words):
            layer = words[index + 1]
            via["layers"].append(layer)
            numbers = []
            index += 2
            while index < len(words) and words[index] != "+" and words[index] != ";":
                if re.fullmatch(r"-?\d+", words[index]):
                    numbers.append(int(words[index]))
                index += 1
            if layer not in routing and numbers:
                cuts.append(db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            continue
        if word == "LAYERS":
            via["layers"].extend(words[index + 1:index + 4])
        elif word == "CUTSIZE":
            cut_size = (int(words[index + 1]), int(words[index + 2]))
        elif word == "CUTSPACING":
            spacing = (int(words[index + 1]), int(words[index + 2]))
        elif word == "ROWCOL":
            rows, columns = int(words[index + 1]), int(words[index + 2])
        index += 1
    if cuts:
        via["cut"] = cuts[0]
        for box in cuts[1:]:
            via["cut"] += box
    elif cut_size:
        spacing = spacing or (0, 0)
        width = columns * cut_size[0] + (columns - 1) * spacing[0]
        height = rows * cut_size[1] + (rows - 1) * spacing[1]
        via["cut"] = db.Box(-width // 2, -height // 2, width - width // 2, height - height // 2)
    return via


def via_from_lef(name, units):
    source = lef_vias[name]
    via = {"layers": source["layers"], "cut": None}
    for layer, rects in source["rects"].items():
        if layer in routing:
            continue
        for rect in rects:
            box = db.Box(*(round(value * units) for value in rect))
            via["cut"] = box if via["cut"] is None else via["cut"] + box
    return via


def segment(start, end, width):
    # Each end reaches half the width past its point unless the point
    # carries its own extension.
    half = width // 2
    begin_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        (left, left_extension), (right, right_extension) = sorted(
            [(start[0], begin_extension), (end[0], end_extension)])
        return db.Box(left - left_extension, start[1] - half, right + right_extension, start[1] + width - half)
    if start[0] == end[0]:
        (low, low_extension), (high, high_extension) = sorted(
            [(start[1], begin_extension), (end[1], end_extension)])
        return db.Box(start[0] - half, low - low_extension, start[0] + width - half, high + high_extension)
    return db.Path([db.Point(start[0], start[1]), db.Point(end[0], end[1])], width,
                   begin_extension, end_extension).polygon()


def net_geometry(tokens, definition):
    # Connections come first, up to the first '+'. Regular wiring follows
    # ROUTED, FIXED, COVER or NOSHIELD, with NEW starting each further path.
    connections = []
    paths = []
    rule = None
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        else:
            index += 1
    wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if wiring:
                paths.append([])
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
            index += 2
            continue
        if wiring:
            if token == "NEW":
                paths.append([])
            elif token != ";":
                paths[-1].append(token)
        index += 1

    widths = dict(definition["widths"])
    widths.update(definition["rules"].get(rule, {}))
    shapes = []
    vias = []
    for path in paths:
        if not path:
            continue
        layer = path[0]
        point = None
        index = 1
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None and layer in widths:
                    shapes.append((layer, segment(point, (x, y, extension), widths[layer])))
                point = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:index + 6])
                shapes.append((layer, db.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index += 7
            elif token == "VIRTUAL":
                close = path.index(")", index)
                values = path[index + 2:close]
                point = (int(values[0]), int(values[1]), None)
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER" or token in ORIENTS or re.fullmatch(r"-?\d+", token):
                index += 1
            else:
                via = definition["vias"].get(token)
                if via is None and token in lef_vias:
                    via = definition["vias"][token] = via_from_lef(token, definition["units"])
                if via is not None and point is not None:
                    vias.append((token, point[0], point[1], via))
                    others = [metal for metal in metals_of(via) if metal != layer]
                    if others:
                        layer = others[0]
                index += 1
    return {"connections": connections, "shapes": shapes, "vias": vias}


def read_def(path, with_components):
    definition = {"units": 1000, "widths": {}, "vias": {}, "rules": {}, "components": {}, "nets": {}, "design": ""}
    section = None
    statement = []
    net = None
    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                # Most of the file is routing of other nets, so a line is only
                # split when it belongs to a changed net or starts a net.
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1] if words[1] in wanted_set else None
                    statement = []
                elif stripped.startswith("END NETS"):
                    section = None
                    net = None
                    continue
                if net is not None:
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        definition["nets"][net] = net_geometry(statement, definition)
                        net = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    definition["design"] = words[1]
                elif words[0] == "UNITS":
                    definition["units"] = int(words[3])
                    units = definition["units"]
                    definition["widths"] = {layer: round(width * units) for layer, width in widths_um.items()}
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS") or (words[0] == "COMPONENTS" and with_components):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                definition["vias"][statement[1]] = via_from_def(statement[2:])
            elif section == "NONDEFAULTRULES":
                rule = definition["rules"].setdefault(statement[1], {})
                for index, word in enumerate(statement):
                    if word == "LAYER" and statement[index + 2] == "WIDTH":
                        rule[statement[index + 1]] = int(statement[index + 3])
            elif section == "COMPONENTS":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        definition["components"][statement[1]] = (
                            statement[2], int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                        break
            statement = []
    return definition


after = read_def(args.changed_def, True)
before = read_def(args.start_def, False)
units = after["units"]
um = float(units)

# Both layouts come from the same flow, but a START in other units is
# scaled here rather than trusted.
if before["units"] != units:
    resize = db.ICplxTrans(units / before["units"])
    for net in before["nets"].values():
        net["shapes"] = [(layer, shape.transformed(resize)) for layer, shape in net["shapes"]]
        net["vias"] = [(name, round(x * units / before["units"]), round(y * units / before["units"]),
                        {"layers": via["layers"], "cut": via["cut"].transformed(resize) if via["cut"] else None})
                       for name, x, y, via in net["vias"]]

missing = [name for name in wanted if name not in after["nets"] and name not in before["nets"]]
if missing:
    print(f"eco_picture: not found in either DEF: {' '.join(missing)}", file=sys.stderr)
found = [name for name in wanted if name not in missing]
after_shapes = [(net, layer, shape) for net in found for layer, shape in after["nets"].get(net, {}).get("shapes", [])]
before_shapes = [(net, layer, shape) for net in found for layer, shape in before["nets"].get(net, {}).get("shapes", [])]
after_vias = [via for net in found for via in after["nets"].get(net, {}).get("vias", [])]
before_vias = [via for net in found for via in before["nets"].get(net, {}).get("vias", [])]
if not after_shapes and not before_shapes and not after_vias and not before_vias:
    fail(f"no wiring of the {len(wanted)} changed nets in {args.changed_def} or {args.start_def}")


def cell_box(master, x, y, orient):
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * um), y + round(height * um))


components = after["components"]

# spares taken by the change, placed at their centres in the list
used = {}
with open(args.spares_used) as stream:
    for line in stream:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4:
            fail(f"{args.spares_used}: expected 'NAME MASTER X_UM Y_UM', got '{line.strip()}'")
        name, master = words[0], words[1]
        if name in components:
            used[name] = cell_box(*components[name])
        else:
            width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
            centre_x, centre_y = float(words[2]), float(words[3])
            used[name] = db.DBox(centre_x - width / 2, centre_y - height / 2,
                                 centre_x + width / 2, centre_y + height / 2).to_itype(1.0 / um)

# region
extent = db.Box()
for net, layer, shape in after_shapes + before_shapes:
    extent += shape.bbox()
for name, x, y, via in after_vias + before_vias:
    extent += db.Point(x, y)
for box in used.values():
    extent += box
region = extent.enlarged(round(MARGIN_UM * um), round(MARGIN_UM * um))
region_um = db.DBox(region.left / um, region.bottom / um, region.right / um, region.top / um)

pinned = {}
for definition in (after, before):
    for net in found:
        for instance, pin in definition["nets"].get(net, {}).get("connections", []):
            if instance != "PIN" and instance in components:
                pinned.setdefault(instance, set()).add(pin)

# layout: the region's cells and wires in a cell of their own, so that
# the inset can show a clipped and enlarged copy of them
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
scene = layout.create_cell("region")
top.insert(db.CellInstArray(scene.cell_index(), db.Trans()))
layers = {}
styles = {}


def layer(key, fill=None, frame=None, width=1, line_style=None):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles[key] = (fill, frame if frame is not None else fill, width, line_style)
    return layers[key]


# Later layers are drawn over earlier ones, so the keys are declared
# here in drawing order.
metals = sorted({layer for net, layer, shape in after_shapes + before_shapes} | {"M2", "M3", "M4", "M5"},
                key=lambda name: routing.index(name) if name in routing else len(routing))
layer("fill", None, 0xe4e4e4)
layer("cell", None, 0xb4b4b4)
layer("spare", None, SPARE_COLOR, 2)
layer("pinned", None, 0x000000, 3)
layer("used", USED_FILL, SPARE_COLOR, 3)
for metal in metals:
    layer(f"{metal} before", None, LAYER_COLORS.get(metal, 0x555555), 2, 2)
for metal in metals:
    layer(metal, LAYER_COLORS.get(metal, 0x555555), None, 2)
layer("via before", None, 0x404040, 1)
layer("via", 0x000000, 0x000000, 1)
layer("before key", None, 0x404040, 2, 2)
layer("frame", None, 0x808080, 1)
layer("window", None, 0x404040, 2)
layer("leader", 0x404040)
layer("label", 0xffffff, 0xc8c8c8, 1)
# a text layer with a line width marks each origin with a dot
layer("text", 0x000000, 0x000000, 0)

# cells in the region, clipped to it
counts = {"cell": 0, "fill": 0, "spare": 0}
for name, (master, x, y, orient) in components.items():
    box = cell_box(master, x, y, orient)
    if not box.overlaps(region):
        continue
    cell_class = masters.get(master, {}).get("class", "")
    if is_spare(name):
        kind = "spare"
    elif cell_class.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        kind = "fill"
    else:
        kind = "cell"
    counts[kind] += 1
    scene.shapes(layers[kind]).insert(box & region)

    # Every spare of a group sits on its tie-off net, so the spares keep
    # their own outline and only the used ones are marked.
    if name in pinned and kind != "spare":
        scene.shapes(layers["pinned"]).insert(box & region)
for box in used.values():
    scene.shapes(layers["used"]).insert(box & region)
top.shapes(layers["frame"]).insert(region)

for net, metal, shape in before_shapes:
    scene.shapes(layers[f"{metal} before"]).insert(shape)
for net, metal, shape in after_shapes:
    scene.shapes(layers[metal]).insert(shape)

# texts
text_boxes = []
title_height = max(region_um.width(), region_um.height()) / 45
label_height = title_height * 0.6


def text_length(string, height):
    return 0.85 * height * len(string)


def text(string, height, x, y, align="left"):
    caption = db.DText(string, db.DTrans(db.DVector(x, y)))
    caption.size = height
    caption.halign = db.HAlign.HAlignLeft if align == "left" else db.HAlign.HAlignCenter
    caption.valign = db.VAlign.VAlignCenter

    # The stroke font is one pixel wide, so every text is written four
    # times, about a pixel apart, to read at the README's scale.
    offset = 0.035 * height
    for dx, dy in ((0, 0), (offset, 0), (0, offset), (offset, offset)):
        top.shapes(layers["text"]).insert(caption.moved(dx, dy))
    length = text_length(string, height)
    left = x if align == "left" else x - length / 2
    box = db.DBox(left, y - height / 2, left + length, y + height / 2)
    text_boxes.append(box)
    return box


# legend beside the region
entries = [(metal, metal) for metal in metals]
entries += [("via", "via"), ("before key", "wire before the change"), ("used", "spare cell used"),
            ("spare", "spare cell"), ("pinned", "cell on a changed net"), ("cell", "cell"),
            ("fill", "fill, tap")]
swatch = label_height * 1.4
pitch = label_height * 2.2
column_left = region_um.right + 1.5 * label_height
column_width = swatch + label_height * 0.8 + max(text_length(name, label_height) for key, name in entries)
for index, (key, name) in enumerate(entries):
    y = region_um.top - index * pitch - swatch / 2
    if key == "via":
        square = swatch * 0.45
        shape = db.DBox(column_left + (swatch - square) / 2, y - square / 2,
                        column_left + (swatch + square) / 2, y + square / 2)
    elif key in metals or key == "before key":
        shape = db.DBox(column_left, y - swatch * 0.2, column_left + swatch, y + swatch * 0.2)
    else:
        shape = db.DBox(column_left, y - swatch / 2, column_left + swatch, y + swatch / 2)
    top.shapes(layers[key]).insert(shape.to_itype(layout.dbu))
    text(name, label_height, column_left + swatch + label_height * 0.8, y)
legend_bottom = region_um.top - len(entries) * pitch

# Inset under the legend: the used spares enlarged, since their pins lie
# a few tens of nanometres apart and merge at the region's scale.
inset = None
if used:
    spot = db.Box()
    for box in used.values():
        spot += box
    spot = spot.enlarged(round(0.6 * um), round(0.6 * um))
    side = max(spot.width(), spot.height(), round(2.0 * um))
    window = db.Box(spot.center().x - side // 2, spot.center().y - side // 2,
                    spot.center().x + side - side // 2, spot.center().y + side - side // 2)
    inset_top = legend_bottom - 2.5 * label_height
    inset_width = max(column_width, min(0.5 * region_um.width(), inset_top - region_um.bottom))
    magnification = inset_width * um / side
    if magnification >= 2.0:
        transform = db.ICplxTrans(magnification, 0, False, column_left * um - window.left * magnification,
                                  inset_top * um - window.top * magnification)
        top.insert(db.CellInstArray(layout.clip(scene.cell_index(), window & region), transform))
        top.shapes(layers["frame"]).insert(window.transformed(transform))
        top.shapes(layers["window"]).insert(window)
        text(f"{side / um:.1f} um around {', '.join(sorted(used))}", label_height,
             column_left, inset_top + 0.9 * label_height)
        inset = (window, transform, magnification)
        text_boxes.append(window.transformed(transform).to_dtype(layout.dbu))

# Title over the region, named by the change's folder. Both lines shrink
# to the picture's width rather than widen it.
folder = os.path.dirname(os.path.abspath(args.changed_def))
if os.path.basename(folder) == "build":
    folder = os.path.dirname(folder)
title = f"{os.path.basename(folder)}: {os.path.basename(args.changed_def)} against {os.path.basename(args.start_def)}"
net_line = ", ".join(plain(name) for name in found)
spare_line = f"spares used {', '.join(sorted(used))}" if used else "no spare used"
subtitle = f"changed nets {net_line}, {spare_line}"
width = region_um.width()
for box in text_boxes:
    width = max(width, box.right - region_um.left)
subtitle_height = min(label_height * 1.1, width / (0.85 * len(subtitle)))
if subtitle_height < label_height * 0.7:
    subtitle = f"{len(found)} changed nets, {len(used)} spares used"
    subtitle_height = label_height * 1.1
text(title, min(title_height, width / (0.85 * len(title))), region_um.left, region_um.top + 2.6 * title_height)
text(subtitle, subtitle_height, region_um.left, region_um.top + 1.1 * title_height)

area = region_um.dup()
for box in text_boxes:
    area += box
area = area.enlarged(label_height, label_height)
scale = args.size / max(area.width(), area.height())
image_width = round(area.width() * scale)
image_height = round(area.height() * scale)
pixel = 1.0 / scale

# Cuts are about a pixel wide at the region's scale, so every via is
# drawn as a square of at least four pixels.
for key, vias in (("via before", before_vias), ("via", after_vias)):
    for name, x, y, via in vias:
        cut = max(via["cut"].width(), via["cut"].height()) if via["cut"] else 0
        half = round(max(4 * pixel * um, cut) / 2)
        top.shapes(layers[key]).insert(db.Box(x - half, y - half, x + half, y + half))
        if inset and inset[0].contains(db.Point(x, y)):
            window, transform, magnification = inset
            centre = transform * db.Point(x, y)
            half = round(max(4 * pixel * um, cut * magnification) / 2)
            top.shapes(layers[key]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# labels: used spares, other cells on the changed nets, each net
obstacles = [shape.bbox() for net, metal, shape in after_shapes]
marked = [box for box in used.values()] + [cell_box(*components[name]) for name in pinned]
placed = []


def place_label(string, height, anchor, candidates):
    # Takes the first candidate that covers the fewest wires and marked
    # cells, and keeps clear of the other labels.
    length = text_length(string, height)
    best = None
    for x, y in candidates:
        box = db.DBox(x - length / 2, y - height / 2, x + length / 2, y + height / 2).enlarged(0.2 * height, 0.2 * height)
        outline = box.to_itype(layout.dbu)
        clearance = outline.enlarged(round(0.3 * height * um), round(0.3 * height * um))
        score = 0
        if not region.contains(outline.p1) or not region.contains(outline.p2):
            score += 1000
        score += 100 * sum(1 for other in placed if other.overlaps(clearance))
        score += 3 * sum(1 for other in obstacles if other.overlaps(outline))
        score += 5 * sum(1 for other in marked if other.overlaps(outline))
        if best is None or score < best[0]:
            best = (score, x, y, outline)
    score, x, y, outline = best
    placed.append(outline)
    nearest = db.DPoint(min(max(anchor.x, outline.left / um), outline.right / um),
                        min(max(anchor.y, outline.bottom / um), outline.top / um))
    if nearest.distance(anchor) > 0.3 * height:
        leader = db.DPath([anchor, nearest], 1.5 * pixel)
        top.shapes(layers["leader"]).insert(leader.to_itype(layout.dbu))
    top.shapes(layers["label"]).insert(outline)
    text(string, height, x, y, align="center")


def around_box(box, height, length):
    box = db.DBox(box.left / um, box.bottom / um, box.right / um, box.top / um)
    spots = []
    for distance in (1.2, 2.6, 4.0):
        gap = distance * height
        for shift in (0.0, -0.5, 0.5):
            x = box.center().x + shift * length
            spots.append((x, box.top + gap))
            spots.append((x, box.bottom - gap))
    return box.center(), spots


for name in sorted(used):
    anchor, spots = around_box(used[name], label_height, text_length(name, label_height))
    place_label(name, label_height, anchor, spots)

others = sorted(name for name in pinned if not is_spare(name))
if len(others) <= 12:
    for name in others:
        # Synthesis appends the cell type to register names ($_SDFF_PP0_),
        # which only lengthens the label.
        string = f"{re.sub(r'[$]_[A-Z0-9_]+_$', '', plain(name))} {' '.join(sorted(pinned[name]))}"
        height = label_height * 0.9
        anchor, spots = around_box(cell_box(*components[name]), height, text_length(string, height))
        place_label(string, height, anchor, spots)

for net in found:
    shapes = [shape.bbox() for name, metal, shape in after_shapes if name == net] or \
             [shape.bbox() for name, metal, shape in before_shapes if name == net]
    if not shapes:
        continue
    longest = max(shapes, key=lambda box: max(box.width(), box.height()))
    string = plain(net) if any(name == net for name, metal, shape in after_shapes) else f"{plain(net)} (removed)"
    length = text_length(string, label_height)
    spots = []
    for fraction in (0.5, 0.3, 0.7, 0.15, 0.85):
        if longest.width() >= longest.height():
            x = (longest.left + fraction * longest.width()) / um
            y = longest.center().y / um
            spots += [(x, y + 1.4 * label_height), (x, y - 1.4 * label_height)]
        else:
            x = longest.center().x / um
            y = (longest.bottom + fraction * longest.height()) / um
            spots += [(x + length / 2 + 1.0 * label_height, y), (x - length / 2 - 1.0 * label_height, y)]
    anchor = db.DPoint(longest.center().x / um, longest.center().y / um)
    place_label(string, label_height, anchor, spots)

# draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for key in layers:
    fill, frame, width, line_style = styles[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    if fill is None:
        properties.dither_pattern = 1
        properties.fill_color = frame
    else:
        properties.dither_pattern = 0
        properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    if line_style is not None:
        properties.line_style = line_style
    properties.name = key
    view.insert_layer(view.end_layers(), properties)

os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
if os.path.exists(args.image):
    os.remove(args.image)
view.save_image_with_options(args.image, image_width, image_height, 0, 2, 0, area, False)
if not os.path.isfile(args.image) or os.path.getsize(args.image) == 0:
    fail(f"no image written to {args.image}")
print(f"{args.image}: {image_width} x {image_height} pixels, {region_um.width():.1f} x {region_um.height():.1f} um, "
      f"{len(found)} changed nets ({len(after_shapes)} wires and {len(after_vias)} vias after, "
      f"{len(before_shapes)} and {len(before_vias)} before), {len(used)} spares used, "
      f"{counts['cell']} cells, {counts['spare']} spares, {counts['fill']} fill and tap cells"
      + (f", inset {inset[2]:.1f} times" if inset else ""))
