import os
import re
import sys
from collections import Counter, defaultdict

import pya


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


flow_home = os.environ["FLOW_HOME"]
build = os.path.abspath(os.environ["BUILD"])
stage = os.environ.get("LAYOUT_STAGE", "final")
def_name = os.path.join(os.environ["BUILD"], f"{stage}.def")
image_name = os.environ.get("CLOCK_IMAGE", f"{build}/{stage}_clock_tree.png")
if not os.path.isfile(def_name):
    fail(f"{def_name} not found")

# cell sizes and output pins
sizes = {}
outputs = set()
lef_files = [
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{build}/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.add((macro, pin))

# design
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
layer_rect = re.compile(r"\+\s*LAYER\s+\S+(?:\s+\+\s*\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
orientations = {
    "N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135,
}

dbu_per_um = 1000
design_name = "design"
die = None
masters = {}
boxes = {}
pins = {}
nets = []
declared = {}
section = None
statement = ""
with open(def_name) as design:
    for number, line in enumerate(design, 1):
        text = line.strip()
        if section is None:
            words = text.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                design_name = words[1]
            elif words[:2] == ["UNITS", "DISTANCE"]:
                dbu_per_um = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [pya.Point(int(x), int(y)) for x, y in pair.findall(text)]
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if text.startswith("END " + section):
            section = None
            continue

        # nets keep only their connections, because the routing after them is not needed
        if section == "NETS":
            if text.startswith("- "):
                statement = text
                connected = "+" not in text and not text.endswith(";")
            elif connected:
                statement += " " + text
                connected = "+" not in text and not text.endswith(";")
            else:
                continue
            if not connected:
                head = statement.split("+")[0].rstrip(";").split(maxsplit=2)
                if len(head) < 2:
                    fail(f"{def_name}:{number}: net statement not understood")
                use = re.search(r"\+\s*USE\s+(\w+)", statement)
                nets.append((head[1], use.group(1) if use else "SIGNAL", pair.findall(head[2] if len(head) > 2 else "")))
            continue

        statement = text if text.startswith("- ") else statement + " " + text
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if words[:1] != ["-"] or len(words) < 3:
            fail(f"{def_name}:{number}: {section} statement not understood")
        if section == "COMPONENTS":
            masters[words[1]] = words[2]
            found = placement.search(statement)
            if found:
                if words[2] not in sizes:
                    fail(f"{def_name}:{number}: cell {words[2]} of {words[1]} is in no LEF")
                x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                width, height = (round(size * dbu_per_um) for size in sizes[words[2]])
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                boxes[words[1]] = pya.Box(x, y, x + width, y + height)
        elif section == "PINS":
            shapes = []
            for port in statement.split("+ PORT"):
                found = placement.search(port)
                if found:
                    place = pya.Trans(pya.Vector(int(found.group(1)), int(found.group(2)))) * orientations[found.group(3)]
                    shapes += [place * pya.Box(int(x1), int(y1), int(x2), int(y2)) for x1, y1, x2, y2 in layer_rect.findall(port)]
            if shapes:
                pins[words[1]] = shapes
        statement = ""

if die is None:
    fail(f"{def_name} has no DIEAREA")
for name, items in (("COMPONENTS", masters), ("NETS", nets)):
    if name not in declared:
        fail(f"{def_name} has no {name} section")
    if len(items) != declared[name]:
        fail(f"{def_name} declares {declared[name]} {name} but {len(items)} were read")

# clock tree levels, from the instance names of the tree builder and the clock tree synthesis
levels = [
    ("pin buffers", r"^h?clk_pin_buffer$", "#000000", 12, 3),
    ("head drivers", r"^clk_head_driver_", "#7a0019", 11, 3),
    ("heads", r"^clk_head_", "#d62728", 10, 3),
    ("line repeaters", r"^clk_line_", "#ff7f0e", 9, 3),
    ("taps", r"^clk_tap", "#9b30d9", 10, 3),
    ("upper tree", r"^clk_top|^clkbuf_|^clknet", "#8c564b", 9, 2),
    ("clock gates", None, "#2ca02c", 6, 1),
    ("gate drivers", r"^clk_drive_", "#0f8f8f", 7, 2),
    ("spreaders", r"^clk_spread_", "#b8a600", 6, 1),
    ("branches", r"^clk_branch_", "#1f77b4", 5, 1),
    ("leaves", r"^clk_leaf_", "#9ecae1", 3, 0),
    ("delay cells", r"^clk_pad_", "#e377c2", 3, 1),
    ("other clock drivers", None, "#7f7f7f", 5, 0),
]
gate_level = "clock gates"
other_level = "other clock drivers"
patterns = [(label, re.compile(pattern)) for label, pattern, *_ in levels if pattern]

level = {}
for name, master in masters.items():
    for label, pattern in patterns:
        if pattern.search(name):
            level[name] = label
            break
    else:
        if "sdlclkp" in master:
            level[name] = gate_level

# the clock nets are traced from the clock pins through buffers, inverters and gate clock inputs, and the nets marked
# USE CLOCK are added, so that a driver that the level names miss still shows
passing = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|inv)_\d+$")
driven = defaultdict(list)
drivers = {}
for index, (net, use, members) in enumerate(nets):
    for name, pin in members:
        if name == "PIN":
            if pin in ("clk", "hclk"):
                drivers[index] = ("PIN", pin)
        elif (masters.get(name), pin) in outputs:
            driven[name].append(index)
            drivers[index] = (name, pin)

clock_nets = {index for index, (net, use, members) in enumerate(nets) if use == "CLOCK"}
clock_nets |= {index for index, (name, pin) in drivers.items() if name == "PIN"}
queue = list(clock_nets)
while queue:
    for name, pin in nets[queue.pop()][2]:
        if name == "PIN" or (masters.get(name), pin) in outputs:
            continue
        master = masters.get(name, "")
        gate = "lclkp" in master
        if (gate and pin == "CLK") or (not gate and (name in level or passing.search(master))):
            for index in driven[name]:
                if index not in clock_nets:
                    clock_nets.add(index)
                    queue.append(index)
for index in clock_nets:
    name = drivers.get(index, ("", ""))[0]
    if name and name != "PIN" and name not in level:
        level[name] = other_level

counts = Counter(level.values())
if not counts:
    fail(f"{def_name} has no clock tree cell")
if not {"clk", "hclk"} & set(pins):
    fail(f"{def_name} places neither clock pin")

# pixel size, with the legend in the notch when nothing is drawn near it, else to the right of the die
image_width, image_height = 1600, 1000
character = 15
title = f"{design_name} clock tree, {def_name}"
columns = [[label for label, *_ in levels], ["sram macro", "clock pin", "other cells"]]
column_pixels = [66 + character * (max(len(label) for label in columns[0]) + 7), 30 + character * max(len(label) for label in columns[1])]
legend_pixels = (max(character * len(title), sum(column_pixels)), 28 * (len(columns[0]) + 1))

die_polygon = pya.Polygon(die) if len(die) > 2 else pya.Polygon(pya.Box(die[0], die[1]))
macros = [box for name, box in boxes.items() if masters[name].startswith("sky130_sram")]
pin_boxes = [box for shapes in pins.values() for box in shapes]
drawn = pya.Region(pin_boxes) + pya.Region(macros) + pya.Region(list(boxes.values()))
frame = die_polygon.bbox()
pixel = max(frame.width() / (image_width - 20), frame.height() / (image_height - 20))
margin = round(40 * pixel)
legend = pya.Box(0, 0, round(legend_pixels[0] * pixel), round(legend_pixels[1] * pixel))
corner = None
for area in (pya.Region(frame) - pya.Region(die_polygon)).each_merged():
    spot = area.bbox()
    place = legend.moved(spot.right - margin - legend.width(), spot.bottom + margin)
    if spot.enlarged(-margin, -margin).contains(place.p1) and drawn.interacting(pya.Region(place.enlarged(margin, margin))).is_empty():
        corner = place.p1
if corner is None:
    pixel = max(frame.width() / (image_width - 60 - legend_pixels[0]), frame.height() / (image_height - 20))
    legend = pya.Box(0, 0, round(legend_pixels[0] * pixel), round(legend_pixels[1] * pixel))
    corner = pya.Point(frame.right + round(40 * pixel), frame.top - legend.height())
    frame += legend.moved(corner - pya.Point())

# shapes
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell(design_name)
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
line_layers = {label: layout.layer(10 + index, 0) for index, (label, *_) in enumerate(levels)}
dot_layers = {label: layout.layer(30 + index, 0) for index, (label, *_) in enumerate(levels)}

background = pya.Region()
for name, box in boxes.items():
    if name not in level and not re.search(r"__(fill|decap|tapvpwrvgnd|diode)|^sky130_sram", masters[name]):
        background.insert(box)
top.shapes(cell_layer).insert(background.merged())
top.shapes(outline_layer).insert(die_polygon)
for box in macros:
    top.shapes(macro_layer).insert(box)

pin_mark = round(8 * pixel)
for name in ("clk", "hclk"):
    if name not in pins:
        continue
    centre = pins[name][0].center()
    top.shapes(pin_layer).insert(pya.Box(centre, centre).enlarged(pin_mark, pin_mark))
    label = pya.Text(name, pya.Trans(pya.Vector(centre.x + pin_mark + round(6 * pixel), centre.y + pin_mark)))
    label.valign = pya.VAlign.VAlignBottom
    top.shapes(text_layer).insert(label)

# fly lines from every driver above the leaves to its loads, the clock pins driving their pin buffers
line_levels = {label for label, _, _, _, width in levels if width}
placed = Counter()
lines = Counter()
missing = Counter()
for index, (name, pin) in drivers.items():
    if index not in clock_nets:
        continue
    if name == "PIN":
        label = "pin buffers"
        start = pins[pin][0].center()
    elif level.get(name) in line_levels and name in boxes:
        label = level[name]
        start = boxes[name].center()
    else:
        continue
    for load, load_pin in nets[index][2]:
        if load == name or load == "PIN" or re.search(r"__diode", masters.get(load, "")):
            continue
        if load not in boxes:
            missing["unplaced loads"] += 1
            continue
        top.shapes(line_layers[label]).insert(pya.Edge(start, boxes[load].center()))
        lines[label] += 1

dots = {label: dot for label, _, _, dot, _ in levels}
for name, label in level.items():
    if name not in boxes:
        missing[f"unplaced {label}"] += 1
        continue
    size = round(dots[label] * pixel / 2)
    top.shapes(dot_layers[label]).insert(pya.Box(boxes[name].center(), boxes[name].center()).enlarged(size, size))
    placed[label] += 1

for label, *_ in levels:
    print(f"{label:20s} {counts[label]:6d} cells {placed[label]:6d} placed {lines[label]:6d} fly lines")
for reason, count in sorted(missing.items()):
    print(f"not drawn: {count} {reason}")

# legend, sized in pixels of the picture
row = round(28 * pixel)
swatch = round(18 * pixel)
sample = round(36 * pixel)
swatches = {**dot_layers, "sram macro": macro_layer, "clock pin": pin_layer, "other cells": cell_layer}
text = pya.Text(title, pya.Trans(pya.Vector(corner.x, corner.y + legend.height() - row // 2)))
text.valign = pya.VAlign.VAlignCenter
top.shapes(text_layer).insert(text)
x = corner.x
for column, width in zip(columns, column_pixels):
    for index, label in enumerate(column):
        y = corner.y + legend.height() - (index + 2) * row
        if label in line_levels:
            top.shapes(line_layers[label]).insert(pya.Edge(x, y + swatch // 2, x + sample, y + swatch // 2))
        if label in dot_layers:
            top.shapes(swatches[label]).insert(pya.Box(x + sample, y, x + sample + swatch, y + swatch))
        else:
            top.shapes(swatches[label]).insert(pya.Box(x, y, x + swatch, y + swatch))
        text = pya.Text(label, pya.Trans(pya.Vector(x + (sample if label in dot_layers else 0) + swatch + round(6 * pixel), y + swatch // 2)))
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        if label in dot_layers:
            text = pya.Text(f"{counts[label]:,}", pya.Trans(pya.Vector(x + round((width - 24) * pixel), y + swatch // 2)))
            text.valign = pya.VAlign.VAlignCenter
            text.halign = pya.HAlign.HAlignRight
            top.shapes(text_layer).insert(text)
    x += round(width * pixel)

# view, later layers drawn on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
no_frame = view.add_line_style("no frame", ".")
styles = [(cell_layer, "#e4e4e4", "#e4e4e4", 0), (macro_layer, "#202020", None, 1), (outline_layer, "#202020", None, 1)]

# small dots go under the fly lines, the trunk's lines and dots over everything else
small = ("leaves", "delay cells")
styles += [(dot_layers[label], colour, colour, 1) for label, _, colour, _, _ in levels if label in small]
styles += [(line_layers[label], colour, None, width) for label, _, colour, _, width in reversed(levels) if width]
styles += [(dot_layers[label], colour, colour, 1) for label, _, colour, _, _ in reversed(levels) if label not in small]
styles += [(pin_layer, "#000000", None, 2), (text_layer, "#000000", None, 0)]
for index, frame_colour, fill_colour, width in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(frame_colour[1:], 16)
    properties.width = width
    if fill_colour:
        properties.fill_color = int(fill_colour[1:], 16)
        properties.dither_pattern = 0
        if width == 0:
            properties.line_style = no_frame
    else:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# the text is drawn at twice the pixel size in a second pass, and the pixels it changes are copied over the first
target = pya.DBox(frame.enlarged(round(10 * pixel), round(10 * pixel))) * layout.dbu
view.set_config("text-visible", "false")
picture = view.get_pixels_with_options(image_width, image_height, 0, 3, 0, target)

view.set_config("text-visible", "true")
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.source_layer == layout.get_info(text_layer).layer
    view.set_layer_properties(node, properties)
    node.next()
text = view.get_pixels_with_options(image_width, image_height, 0, 3, 1.0 / 6, target)
blank = pya.PixelBuffer(image_width, image_height)
blank.fill(text.pixel(0, 0))
picture.patch(blank.diff(text))
picture.write_png(image_name)
print(f"wrote {image_name}")
