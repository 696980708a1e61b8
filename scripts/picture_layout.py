#!/usr/bin/env python3
# Floorplan picture of a placed or routed DEF: RAMs, cells by unit and pins

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture_layout: {message}", file=sys.stderr)
    sys.exit(1)


def_file = os.environ.get("DEF_FILE", "")
image_file = os.environ.get("IMAGE_FILE", "")
lef_files = os.environ.get("LEF_FILES", "").split()
image_height = int(os.environ.get("IMAGE_HEIGHT", "1500"))
if not def_file or not os.path.isfile(def_file):
    fail(f"no DEF file '{def_file}'")
if not image_file:
    fail("IMAGE_FILE is not set")
if not lef_files:
    fail("LEF_FILES is not set")

# cell sizes and classes
masters = {}
for lef in lef_files:
    if not os.path.isfile(lef):
        fail(f"no LEF file '{lef}'")
    name = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# DEF: outline, components, pins and net connections
units_per_um = 1000
die = None
components = {}
pins = []
nets = []
section = None
statement = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_um = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = []
                in_routing = False
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NETS":
            # Only the connections before the first '+' are kept, because the
            # routing of a net can run to hundreds of lines.
            if words[0] == "-":
                statement = [words[1]]
                in_routing = False
                words = words[2:]
            if not in_routing:
                for word in words:
                    if word == "+" or word == ";":
                        in_routing = True
                        break
                    statement.append(word)
                if in_routing:
                    tokens = [word for word in statement[1:] if word not in "()"]
                    nets.append((list(zip(tokens[0::2], tokens[1::2])), "+ USE CLOCK" in line))
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, master = statement[1], statement[2]
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = db.Box(x, y, x + round(width * units_per_um), y + round(height * units_per_um))
                    components[name] = (master, box)
                    break
        elif section == "PINS" and "POWER" not in statement and "GROUND" not in statement:
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    pins.append((statement[1], int(statement[index + 2]), int(statement[index + 3])))
                    break
        statement = []

if die is None:
    fail(f"no DIEAREA in {def_file}")
macros = sorted(name for name, (master, box) in components.items()
                if masters.get(master, {}).get("class") == "BLOCK")
if len(macros) < 8:
    fail(f"{len(macros)} macros in {def_file}, 8 expected")

# unit of each cell
units = ["u_chainer", "u_merge_unit", "u_anchor_queue", "u_diagonal_sorter", "u_seed_packer",
         "u_hasher", "u_bank", "u_config_decoder", "u_event_path"]
colors = {
    "u_chainer": 0x4e79a7,
    "u_merge_unit": 0xf28e2b,
    "u_anchor_queue": 0x59a14f,
    "u_diagonal_sorter": 0xe15759,
    "u_seed_packer": 0xb07aa1,
    "u_hasher": 0x9c755f,
    "u_bank": 0xff9da7,
    "u_config_decoder": 0xd4b000,
    "u_event_path": 0x17becf,
    "spare": 0x000000,
    "other": 0x7f7f7f,
    "fill": 0xe6e6e6,
}
legend_names = {"u_bank": "u_bank_0 to 3", "spare": "spare cells", "other": "clock tree, repair", "fill": "fill, taps"}


def unit_of(name):
    prefix = re.split(r"[./]", name)[0]
    prefix = re.sub(r"_\d+$", "", prefix) if prefix.startswith("u_bank_") else prefix
    return prefix if prefix in units else None


# Synthesis leaves most gates without a hierarchical name (_012345_), and
# timing repair adds more (remap123). Each of them takes the unit that most
# of its named neighbours have, spreading out from the named registers one
# net at a time. Clock, scan and wide nets are skipped, since they join units.
kind = {}
label = {}
for name, (master, box) in components.items():
    cell_class = masters.get(master, {}).get("class", "")
    if cell_class == "BLOCK":
        kind[name] = "macro"
        if unit_of(name):
            label[name] = unit_of(name)
    elif cell_class.startswith("CORE SPACER") or cell_class.startswith("CORE WELLTAP") or cell_class.startswith("ENDCAP"):
        kind[name] = "fill"
    elif name.startswith("spare_g"):
        kind[name] = "spare"
    elif unit_of(name):
        kind[name] = "unit"
        label[name] = unit_of(name)
    elif re.fullmatch(r"_\d+_|remap\d+", name):
        kind[name] = "logic"
    else:
        kind[name] = "other"

neighbours = defaultdict(list)
for connections, is_clock in nets:
    members = [component for component, pin in connections
               if component != "PIN" and pin not in ("SI", "SE", "CLK") and kind.get(component) not in (None, "fill")]
    if is_clock or len(members) > 25:
        continue
    for component in members:
        neighbours[component].extend(member for member in members if member != component)

# A tie goes to the unit listed first, so that the picture does not change
# from run to run.
frontier = sorted(label)
while frontier:
    votes = defaultdict(Counter)
    for component in frontier:
        for neighbour in neighbours[component]:
            if neighbour not in label and kind[neighbour] in ("logic", "other"):
                votes[neighbour][label[component]] += 1
    for component, count in votes.items():
        label[component] = max(count, key=lambda unit: (count[unit], -units.index(unit)))
    frontier = sorted(votes)

group_of = {}
for name in components:
    if kind[name] in ("fill", "spare"):
        group_of[name] = kind[name]
    elif kind[name] in ("unit", "logic") and name in label:
        group_of[name] = label[name]
    elif kind[name] != "macro":
        group_of[name] = "other"
counts = Counter(group_of.values())
for group in units + ["spare", "other", "fill"]:
    print(f"{group:20s} {counts[group]:7d} cells")

# layout to draw
layout = db.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("picture")
um = units_per_um
layers = {}
styles = {}


def layer(key, fill, frame=None, frame_width=1):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles[key] = (fill, fill if frame is None else frame, frame_width)
    return layers[key]


text_boxes = []


def text_length(string, height):
    return 0.85 * height * len(string)


def text(string, height, x, y, vertical=False, align=("center", "center"), key="text"):
    caption = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    caption.size = height
    caption.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align[0]]
    caption.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}[align[1]]

    # The stroke font draws one pixel wide lines, too thin for the README's
    # scale, so each label is drawn four times, offset by about a pixel.
    offset = 0.035 * height
    for dx, dy in ((0, 0), (offset, 0), (0, offset), (offset, offset)):
        top.shapes(layer(key, 0x000000)).insert(caption.moved(dx, dy))

    # Texts have no extent in the layout, so the picture's frame is taken
    # from an estimate of each one.
    length = text_length(string, height)
    left = {"left": 0.0, "center": -length / 2, "right": -length}[align[0]]
    bottom = {"bottom": 0.0, "center": -height / 2, "top": -height}[align[1]]
    box = db.DBox(left, bottom, left + length, bottom + height)
    text_boxes.append(box.transformed(caption.trans))


# cells, fill first so that it lies under the logic
for group in ["fill", "other"] + units + ["spare"]:
    layer(group, colors[group])
for name, group in group_of.items():
    top.shapes(layers[group]).insert(components[name][1])

# die and RAMs
label_height = 5.0
label_pitch = label_height * 1.4
side_label_height = 4.0
layer("macro", 0xd9d9d9, 0x000000, 3)
layer("die", None, 0x000000, 2)
# A text layer with a line width marks each text origin with a dot, so
# both text layers keep the width at 0.
layer("text", 0x000000, 0x000000, 0)
layer("small text", 0x000000, 0x000000, 0)
top.shapes(layers["die"]).insert(die)
for name in macros:
    box = components[name][1]
    top.shapes(layers["macro"]).insert(box)
    bank = re.search(r"u_bank_(\d+)", name)
    ram = re.search(r"u_(\w+?)_ram", name)
    title = f"{ram.group(1)} {bank.group(1)}" if bank and ram else name
    width = box.width() / um
    centre_x = box.center().x / um
    centre_y = box.center().y / um
    text(title, min(label_height, 0.4 * width), centre_x - 0.15 * width, centre_y, vertical=True)
    text(name, min(2.0, 0.17 * width), centre_x + 0.33 * width, centre_y, vertical=True, key="small text")

# pins: a short bar each, and one label for each group
pin_length = 2.5 * um
pin_width = 0.3 * um
groups = defaultdict(list)
for name, x, y in pins:
    base = re.sub(r"\[\d+\]$", "", name)
    if x <= die.left + um or x >= die.right - um:
        edge = "west" if x <= die.left + um else "east"
        group = "_".join(base.split("_")[:2])
        bar = db.Box(die.left - pin_length, y - pin_width // 2, die.left, y + pin_width // 2) if edge == "west" \
            else db.Box(die.right, y - pin_width // 2, die.right + pin_length, y + pin_width // 2)
    else:
        edge = "south" if y <= die.center().y else "north"
        group = base
        bar = db.Box(x - pin_width // 2, die.bottom - pin_length, x + pin_width // 2, die.bottom) if edge == "south" \
            else db.Box(x - pin_width // 2, die.top, x + pin_width // 2, die.top + pin_length)
    groups[(edge, group)].append((x / um, y / um))
    top.shapes(layer("pin", 0x000000)).insert(bar)

leader = layer("leader", 0x000000)
for edge in ("west", "east", "south", "north"):
    entries = sorted((group, positions) for (side, group), positions in groups.items() if side == edge)
    along = 1 if edge in ("west", "east") else 0
    entries.sort(key=lambda entry: sum(position[along] for position in entry[1]) / len(entry[1]))
    spots = []
    for group, positions in entries:
        spans = [position[along] for position in positions]
        spots.append(sum(spans) / len(spans))
    # spread the labels apart where groups lie closer than a text height
    for index in range(1, len(spots)):
        spots[index] = max(spots[index], spots[index - 1] + label_pitch)
    shift = (sum(sum(p[along] for p in positions) / len(positions) for group, positions in entries) - sum(spots)) / max(len(spots), 1)
    spots = [spot + shift for spot in spots]
    for (group, positions), spot in zip(entries, spots):
        spans = [position[along] for position in positions]
        string = f"{group}[{len(positions) - 1}:0]" if len(positions) > 1 else group
        if edge in ("west", "east"):
            sign = -1 if edge == "west" else 1
            edge_x = (die.left if edge == "west" else die.right) / um
            bracket_x = edge_x + sign * 3.5
            low, high = min(spans) + 0.6, max(spans) - 0.6
            for bracket in (db.DBox(bracket_x, low, bracket_x + sign * 0.6, high),
                            db.DBox(bracket_x - sign * 1.2, low, bracket_x, low + 0.6),
                            db.DBox(bracket_x - sign * 1.2, high - 0.6, bracket_x, high)):
                top.shapes(leader).insert(bracket.to_itype(layout.dbu))
            # Side groups touch, so the lowest label ends at the top of its
            # group and every other label starts at the bottom of its own.
            first = entries[0][0] == group
            text(group, side_label_height, bracket_x + sign * (1.5 + side_label_height / 2), high if first else low,
                 vertical=True, align=("right" if first else "left", "center"))
        else:
            edge_y = (die.bottom if edge == "south" else die.top) / um
            sign = -1 if edge == "south" else 1
            start, end = edge_y + sign * 3.0, edge_y + sign * 7.0
            path = db.DPath([db.DPoint(sum(spans) / len(spans), edge_y + sign * 2.5), db.DPoint(sum(spans) / len(spans), start),
                             db.DPoint(spot, end), db.DPoint(spot, end + sign * 1.0)], 0.35)
            top.shapes(leader).insert(path.to_itype(layout.dbu))
            if len(spans) > 1:
                top.shapes(leader).insert(db.Box(round(min(spans) * um), round((edge_y + sign * 2.7) * um),
                                                 round(max(spans) * um), round((edge_y + sign * 3.3) * um)))
            text(string, label_height, spot, end + sign * 1.5, vertical=True,
                 align=("right" if edge == "south" else "left", "center"))

# legend under the south labels
legend = units + ["spare", "other", "fill"]
names = [legend_names.get(group, group) for group in legend]
bounds = top.dbbox()
for box in text_boxes:
    bounds += box
swatch = 4.0
widths = [text_length(name, label_height) for name in names]
column_width = swatch + 1.5 + max(widths) + 3.0
columns = 2
rows = -(-len(legend) // columns)
legend_left = bounds.center().x - columns * column_width / 2 + 2.5
legend_top = bounds.bottom - 4.0
for index, (group, name) in enumerate(zip(legend, names)):
    x = legend_left + (index // rows) * column_width
    y = legend_top - (index % rows) * label_pitch * 1.15 - swatch / 2
    key = "swatch" if group == "fill" else group
    if group == "fill":
        layer("swatch", colors["fill"], 0x7f7f7f, 1)
    top.shapes(layers[key]).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(layout.dbu))
    text(name, label_height, x + swatch + 1.5, y, align=("left", "center"))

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
for key in ["fill", "other"] + units + ["spare", "swatch", "macro", "die", "pin", "leader", "text", "small text"]:
    fill, frame, frame_width = styles[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.frame_color = frame
    properties.width = frame_width
    properties.name = key
    view.insert_layer(view.end_layers(), properties)

area = top.dbbox()
for box in text_boxes:
    area += box
area = area.enlarged(3.0, 3.0)
width = round(image_height * area.width() / area.height())
if os.path.exists(image_file):
    os.remove(image_file)
view.save_image_with_options(image_file, width, image_height, 0, 2, 0, area, False)
if not os.path.isfile(image_file) or os.path.getsize(image_file) == 0:
    fail(f"no image written to {image_file}")
print(f"{image_file}: {width} x {image_height} pixels, {len(macros)} macros, {len(pins)} pins")
