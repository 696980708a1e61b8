#!/usr/bin/env python3
# Picture of the GDS with the LEF abstract over it: outline, pins, M7 straps, and any shape on M8 or M9.
# Fails if any shape of either lies beyond the outline.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"picture_gds: {message}", file=sys.stderr)
    sys.exit(1)


gds_file = os.environ.get("GDS_FILE", "")
lef_file = os.environ.get("LEF_FILE", "")
image_file = os.environ.get("IMAGE_FILE", "")
for path in (gds_file, lef_file):
    if not os.path.isfile(path):
        fail(f"no file '{path}'")
if not image_file:
    fail("IMAGE_FILE is not set")

# GDS layers of the ASAP7 flow: metal/0 is drawing, metal/251 is pin
metal_layer = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

gds = db.Layout()
gds.read(gds_file)
gds_top = gds.top_cell()


def gds_region(layer, datatype):
    index = gds.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    # in the picture's database unit of 1 nm
    return db.Region(gds_top.begin_shapes_rec(index)).transformed(db.ICplxTrans(gds.dbu / 0.001))


# abstract: size, pin rectangles by layer, obstructions by layer
size = None
lef_pins = []
lef_obstructions = []
section = None
layer = None
with open(lef_file) as stream:
    for line in stream:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            box = db.DBox(*[float(word) for word in words[1:5]])
            if section == "pin":
                lef_pins.append((pin, layer, box))
            else:
                lef_obstructions.append((layer, box))
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
if size is None:
    fail(f"no SIZE in {lef_file}")

um = 1000
outline = db.Box(0, 0, round(size[0] * um), round(size[1] * um))

# What the picture states, counted from both files
upper_gds = sum(gds_region(metal_layer[name], datatype).count() for name in ("M8", "M9") for datatype in (0, 251))
upper_lef = sum(1 for layer, box in lef_obstructions + [(layer, box) for pin, layer, box in lef_pins] if layer in ("M8", "M9"))
gds_pins = {name: gds_region(metal_layer[name], 251) for name in ("M3", "M4", "M7")}
signal_pins = [(pin, layer, box) for pin, layer, box in lef_pins if pin not in ("VDD", "VSS")]
unmatched = [pin for pin, layer, box in signal_pins
             if layer not in gds_pins or gds_pins[layer].interacting(db.Region(box.to_itype(0.001))).is_empty()]
gds_box = gds_top.bbox()
print(f"outline {size[0]} x {size[1]} um; GDS extent {gds_top.dbbox()}")
print(f"{len(signal_pins)} signal pins in the abstract, {len(signal_pins) - len(unmatched)} on a GDS pin shape of their layer")
print(f"shapes on M8 and M9: GDS {upper_gds}, abstract {upper_lef}")
if unmatched:
    print("abstract pins without a GDS pin shape: " + " ".join(unmatched[:10]))

# Shapes beyond the outline, counted in the GDS's own unit on every layer,
# texts included, and the abstract's rectangles
gds_outline = db.Region(db.Box(0, 0, round(size[0] / gds.dbu), round(size[1] / gds.dbu)))
beyond_gds = {}
beyond_regions = []
for index in gds.layer_indexes():
    extent = gds_top.bbox_per_layer(index)
    if extent.empty() or gds_outline.bbox().contains(extent.p1) and gds_outline.bbox().contains(extent.p2):
        continue
    shapes = db.Region(gds_top.begin_shapes_rec(index))
    shapes.merged_semantics = False
    outside = shapes.not_inside(gds_outline)
    texts = db.Texts(gds_top.begin_shapes_rec(index)).not_interacting(gds_outline)
    if outside.count() + texts.count():
        info = gds.get_info(index)
        beyond_gds[f"{info.layer}/{info.datatype}"] = outside.count() + texts.count()
        beyond_regions.append(outside.transformed(db.ICplxTrans(gds.dbu / 0.001)))
lef_outline = db.DBox(0, 0, size[0], size[1])
beyond_lef = [(layer, box) for layer, box in lef_obstructions + [(layer, box) for pin, layer, box in lef_pins]
              if not (lef_outline.contains(box.p1) and lef_outline.contains(box.p2))]
print(f"beyond the outline: {sum(beyond_gds.values())} GDS shapes, {len(beyond_lef)} abstract rectangles")
for key, number in sorted(beyond_gds.items()):
    print(f"  GDS layer {key}: {number}")
for layer, box in beyond_lef[:10]:
    print(f"  abstract {layer} {box}")

# picture layout
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {}
styles = {}


def layer_of(key, fill, frame, width=1, dither=0):
    if key not in layers:
        layers[key] = picture.layer(len(layers) + 1, 0)
        styles[key] = (fill, frame, width, dither)
    return layers[key]


layer_of("obstruction", 0xe4e4e4, 0xe4e4e4, 0, 0)
layer_of("M3 wire", 0xa8d5a2, 0xa8d5a2, 0, 0)
layer_of("M4 wire", 0xa9c8e8, 0xa9c8e8, 0, 0)
layer_of("M7 pin", 0x9467bd, 0x9467bd, 0, 0)
layer_of("M3 pin", 0x2ca02c, 0x2ca02c, 0, 0)
layer_of("M4 pin", 0x1f77b4, 0x1f77b4, 0, 0)
layer_of("abstract pin", None, 0xd62728, 2, 1)
layer_of("upper", 0xff0000, 0xff0000, 0, 0)
layer_of("outline", None, 0x000000, 2, 1)
layer_of("frame", None, 0x555555, 1, 1)
layer_of("text", 0x000000, 0x000000, 0, 0)


def label(string, x, y, height):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.size = height
    top.shapes(layers["text"]).insert(text)


# whole outline at true scale, with a marker 3 um long outside the edge for
# each pin, coloured by the layer of its GDS shape
top.shapes(layers["obstruction"]).insert(db.Region([box.to_itype(0.001) for layer, box in lef_obstructions if layer == "M4"]))
top.shapes(layers["M7 pin"]).insert(gds_pins["M7"])
top.shapes(layers["upper"]).insert(gds_region(80, 0) + gds_region(90, 0) + gds_region(80, 251) + gds_region(90, 251))
top.shapes(layers["outline"]).insert(outline)
for pin, layer, box in signal_pins:
    if box.left < 0.5:
        marker = db.DBox(-3.0, box.center().y - 0.1, 0, box.center().y + 0.1)
    elif box.right > size[0] - 0.5:
        marker = db.DBox(size[0], box.center().y - 0.1, size[0] + 3.0, box.center().y + 0.1)
    else:
        marker = db.DBox(box.center().x - 0.25, -3.0, box.center().x + 0.25, 0)
    top.shapes(layers[f"{layer} pin"]).insert(marker.to_itype(0.001))
label(f"mapper_slice, {size[0]:g} x {size[1]:g} um", 0, size[1] + 3, 5)
label(f"M8, M9: {upper_gds} shapes in GDS, {upper_lef} in LEF", 0, size[1] + 10, 5)
label(f"beyond the outline: {sum(beyond_gds.values())} in GDS, {len(beyond_lef)} in LEF", 0, size[1] + 17, 5)
for region in beyond_regions:
    top.shapes(layers["upper"]).insert(region)


# two pins at 80 times their size: the GDS wire and pin shapes with the
# abstract's pin drawn over them
def inset(pin_name, window, left, bottom, scale):
    transform = db.ICplxTrans(scale, 0, False, round(left * um - window.left * scale * um), round(bottom * um - window.bottom * scale * um))
    clip = db.Region(window.to_itype(0.001))
    for key, region in (("M3 wire", gds_region(30, 0)), ("M4 wire", gds_region(40, 0)), ("M3 pin", gds_pins["M3"]),
                        ("M4 pin", gds_pins["M4"]), ("outline", db.Region(outline))):
        piece = region & clip if key != "outline" else (db.Region(outline) & clip)
        top.shapes(layers[key]).insert(piece.transformed(transform))
    for pin, layer, box in signal_pins:
        if pin == pin_name:
            top.shapes(layers["abstract pin"]).insert(db.Region(box.to_itype(0.001)).transformed(transform))
    top.shapes(layers["frame"]).insert(clip.transformed(transform))
    label(f"{pin_name}, x{scale}", left, bottom + window.height() * scale + 1.5, 4)


west = dict((pin, box) for pin, layer, box in signal_pins)["ev_in_cfg"]
clock = dict((pin, box) for pin, layer, box in signal_pins)["clk"]
inset("ev_in_cfg", db.DBox(-0.05, west.center().y - 0.25, 0.45, west.center().y + 0.25), size[0] + 15, size[1] - 60, 80)
inset("clk", db.DBox(clock.center().x - 0.25, -0.05, clock.center().x + 0.25, 0.45), size[0] + 15, size[1] - 125, 80)

legend = [("obstruction", "LEF obstruction (M4 shown)"), ("M7 pin", "VDD, VSS on M7 (GDS)"), ("M4 pin", "M4 pin (GDS)"),
          ("M3 pin", "M3 pin (GDS)"), ("M4 wire", "M4 wire (GDS)"), ("M3 wire", "M3 wire (GDS)"),
          ("abstract pin", "pin (LEF)"), ("upper", "M8 or M9 shape, or beyond the outline")]
for index, (key, name) in enumerate(legend):
    x = size[0] + 15
    y = size[1] - 140 - index * 7
    top.shapes(layers[key]).insert(db.DBox(x, y, x + 4, y + 4).to_itype(0.001))
    label(name, x + 6, y, 3.5)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for key, index in layers.items():
    fill, frame, width, dither = styles[key]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    if fill is not None:
        properties.fill_color = fill
    properties.dither_pattern = dither
    properties.frame_color = frame
    properties.width = width
    properties.name = key
    view.insert_layer(view.end_layers(), properties)
# texts have no extent in the layout, so room is left for them
area = top.dbbox()
area = db.DBox(area.left - 3, area.bottom - 3, area.right + 75, area.top + 25)
height = 1400
width = round(height * area.width() / area.height())
view.save_image_with_options(image_file, width, height, 0, 2, 0, area, False)
if not os.path.isfile(image_file) or os.path.getsize(image_file) == 0:
    fail(f"no image written to {image_file}")
print(f"{image_file}: {width} x {height} pixels")
if beyond_gds or beyond_lef:
    print(f"OUTLINE FAIL: {sum(beyond_gds.values())} GDS shapes and {len(beyond_lef)} abstract rectangles lie beyond "
          f"0 to {size[0]:g} by 0 to {size[1]:g} um")
    sys.exit(1)
print("OUTLINE PASS")
