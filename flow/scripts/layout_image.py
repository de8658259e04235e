import os
import re
from collections import Counter, defaultdict

import pya

flow_home = os.environ["FLOW_HOME"]
build = os.path.abspath(os.environ["BUILD"])
stage = os.environ.get("LAYOUT_STAGE", "placed")
# a detailed router's violation report (detailed_route -output_drc) may be drawn over the layout, one red square a
# violation, and the picture may be given another name
drc_report = os.environ.get("LAYOUT_DRC")
picture_path = os.environ.get("LAYOUT_PNG", f"{build}/{stage}.png")

# cell sizes and output pins
sizes = {}
outputs = set()
lef_files = [
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{build}/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
for path in lef_files:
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
orientations = {
    "N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135,
}
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
layer_rect = re.compile(r"\+\s*LAYER\s+\S+(?:\s+\+\s*\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

dbu_per_um = 1000
die = None
instances = {}
pins = []
nets = []
section = None
statement = ""
with open(f"{build}/{stage}.def") as design:
    for line in design:
        text = line.strip()
        if section is None:
            words = text.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                dbu_per_um = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [pya.Point(int(x), int(y)) for x, y in pair.findall(text)]
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                section = words[0]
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
                head = statement.split("+")[0].rstrip(";")
                use = re.search(r"\+\s*USE\s+(\w+)", statement)
                nets.append((head.split()[1], use.group(1) if use else "SIGNAL", [(name, pin) for name, pin in pair.findall(head) if name != "PIN"]))
            continue

        statement = text if text.startswith("- ") else statement + " " + text
        if not statement.endswith(";"):
            continue
        if section == "COMPONENTS":
            words = statement.split()
            found = placement.search(statement)
            if found:
                x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                width, height = (round(size * dbu_per_um) for size in sizes[words[2]])
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                instances[words[1]] = (words[2], pya.Box(x, y, x + width, y + height))
        elif section == "PINS" and not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            for port in statement.split("+ PORT"):
                found = placement.search(port)
                if found:
                    place = pya.Trans(pya.Vector(int(found.group(1)), int(found.group(2)))) * orientations[found.group(3)]
                    for x1, y1, x2, y2 in layer_rect.findall(port):
                        pins.append(place * pya.Box(int(x1), int(y1), int(x2), int(y2)))
        statement = ""

# flow cells
flow_classes = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)|^port_leaf_\d+$|_pin_buffer(_\d+)?$|_(split|delay)_buffer_\d+$"), "#333333"),
    ("hold buffers", re.compile(r"^hold"), "#b09a7c"),
    ("repair buffers", re.compile(r"^(place|wire|rebuffer|split|load_slew|max_cap|max_length)\d+$"), "#6b645c"),
    ("port buffers", re.compile(r"^(input|output)\d+$|^port_delay_[\d_]+$|^scan_in_buffer"), "#8f8f8f"),
    ("sram pin drivers", re.compile(r"_driver\d+$"), "#505a66"),
    ("antenna diodes", re.compile(r"^ANTENNA_"), "#a8a8a8"),
    ("tap cells", re.compile(r"^TAP_|^PHY_"), "#d2d2d2"),
    ("fill and decap", re.compile(r"^FILLER_"), "#f0f0f0"),
]
top_class = ("top level", "#cfc4b0")

kind = {}
unit = {}
for name, (macro, box) in instances.items():
    for label, pattern, _ in flow_classes:
        if pattern.search(name):
            kind[name] = label
            break
    else:
        parts = re.split(r"(?<!\\)[./]", name, maxsplit=1)
        if len(parts) > 1:
            unit[name] = parts[0]

# synthesis names its mapped gates _N_ without the hierarchy. Each such gate, and each flow buffer, takes the unit
# that most of the cells it drives belong to, counting a hierarchical name on its output net as one more, and is
# worked back from the named registers. Gates left over take the unit of most of their neighbours on nets of up to
# 32 pins, since wider nets (resets, enables) cross units.
units = sorted(set(unit.values()))
sinks = defaultdict(list)
neighbours = defaultdict(list)
for net, use, members in nets:
    if use not in ("SIGNAL", "TIEOFF", "ANALOG"):
        continue
    parts = re.split(r"(?<!\\)[./]", net, maxsplit=1)
    owner = parts[0] if len(parts) > 1 and parts[0] in units else None
    cells = [name for name, _ in members]
    for name, pin in members:
        if (instances[name][0], pin) in outputs:
            sinks[name].append((owner, [cell for cell in cells if cell != name]))
        if len(cells) <= 32:
            neighbours[name].append((owner, cells))

for links in (sinks, neighbours):
    open_cells = [name for name in links if name not in unit]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter()
            for owner, cells in links[name]:
                if owner:
                    votes[owner] += 1
                for cell in cells:
                    if cell in unit:
                        votes[unit[cell]] += 1
            if votes:
                found[name] = min(votes, key=lambda candidate: (-votes[candidate], candidate))
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]

# shapes by unit and class
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("vdv")
counts = Counter()
regions = defaultdict(pya.Region)
macros = []
for name, (macro, box) in instances.items():
    if macro.startswith("sky130_sram"):
        macros.append((name.replace("\\", ""), box))
        continue
    label = kind.get(name) or unit.get(name) or top_class[0]
    regions[label].insert(box)
    counts[label] += 1

palette = ["#4e79a7", "#e15759", "#f28e2b", "#59a14f", "#b07aa1", "#76b7b2", "#edc948",
           "#ff9da7", "#17becf", "#9c755f", "#bcbd22", "#1f3b73", "#d37295", "#8cd17d"]
unit_order = sorted(units, key=lambda name: (-counts[name], name))
colours = {name: palette[index % len(palette)] for index, name in enumerate(unit_order)}
colours.update({label: colour for label, _, colour in flow_classes})
colours[top_class[0]] = top_class[1]
class_order = [label for label in [label for label, _, _ in flow_classes] + [top_class[0]] if counts[label]]

for label in unit_order + class_order:
    print(f"{label:20s} {counts[label]:8d}")
print(f"{'sram macros':20s} {len(macros):8d}")
print(f"{'pins':20s} {len(pins):8d}")

violations = []
if drc_report:
    box_line = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)")
    with open(drc_report) as report:
        for line in report:
            found = box_line.search(line)
            if found:
                x1, y1, x2, y2 = (round(float(value) * dbu_per_um) for value in found.groups())
                violations.append(pya.Box(x1, y1, x2, y2))
    if not violations:
        raise RuntimeError(f"no violation read from {drc_report}")
    print(f"{'router violations':20s} {len(violations):8d}")

layers = {}
drawing_order = list(reversed(class_order)) + unit_order
for label in drawing_order:
    layers[label] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[label]).insert(regions[label].merged())
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
pin_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
drc_layer = layout.layer(104, 0)

die_polygon = pya.Polygon(die) if len(die) > 2 else pya.Polygon(pya.Box(die[0], die[1]))
top.shapes(outline_layer).insert(die_polygon)
for box in pins:
    top.shapes(pin_layer).insert(box)
for name, box in macros:
    top.shapes(macro_layer).insert(box)

# legend, sized in pixels of the picture
image_width, image_height = 1600, 1000
character = 15
columns = [unit_order + ["sram macro", "pin"], class_order + (["router violation"] if violations else [])]
column_pixels = [30 + character * max(len(label) for label in column) for column in columns]
legend_pixels = (sum(column_pixels), 28 * max(len(column) for column in columns))

# the legend goes in the notch when nothing is drawn near it, else to the right of the die
drawn = pya.Region(pins) + pya.Region([box for _, box in macros])
for region in regions.values():
    drawn += region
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

# macro names wrap at the hierarchy dots to fit the macro
for name, box in macros:
    lines = [""]
    for part in re.findall(r"[^.]+\.?", name):
        if lines[-1] and len(lines[-1]) + len(part) > box.width() / pixel / character:
            lines.append("")
        lines[-1] += part
    label = pya.Text("\n".join(lines), pya.Trans(box.center() - pya.Point()))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

row = round(28 * pixel)
swatch = round(18 * pixel)
targets = {**layers, "sram macro": macro_layer, "pin": pin_layer, "router violation": drc_layer}

# each violation is a square of three pixels or more about its centre
half = round(1.5 * pixel)
for box in violations:
    centre = box.center()
    top.shapes(drc_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half) + box)
x = corner.x
for column, width in zip(columns, column_pixels):
    for index, label in enumerate(column):
        y = corner.y + legend.height() - (index + 1) * row
        size = swatch if label != "pin" else round(2 * pixel)
        offset = (swatch - size) // 2
        top.shapes(targets[label]).insert(pya.Box(x + offset, y + offset, x + offset + size, y + offset + size))
        text = pya.Text(label, pya.Trans(pya.Vector(x + swatch + round(6 * pixel), y + swatch // 2)))
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    x += round(width * pixel)

# view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
no_frame = view.add_line_style("no frame", ".")
styles = [(layers[label], colours[label], colours[label], 0) for label in drawing_order]
styles += [(macro_layer, "#202020", None, 1), (outline_layer, "#202020", None, 1), (pin_layer, "#000000", "#000000", 3),
           (drc_layer, "#e00000", "#e00000", 0), (text_layer, "#000000", None, 0)]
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

# cells are drawn at the normal pixel size, because a coarser pixel swells every small cell. The text is drawn at
# twice that size in a second pass, and the pixels it changes are copied over the first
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
picture.write_png(picture_path)
