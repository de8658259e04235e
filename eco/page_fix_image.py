import os
import re

import pya

flow_home = os.environ["FLOW_HOME"]
build = os.path.abspath(os.environ["BUILD"])

# cell sizes
sizes = {}
for path in (f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
             f"{build}/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# the cells that the fix's rounds added, by the touch count's list
added = set()
with open(f"{build}/touched.txt") as listing:
    for line in listing:
        words = line.split()
        if words[:1] == ["added"]:
            added.add(words[1])

# placed cells of the final layout
placement = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
dbu_per_um = 1000
cells = []
with open(f"{build}/final.def") as design:
    inside = False
    statement = ""
    for line in design:
        text = line.strip()
        if text.startswith("UNITS DISTANCE"):
            dbu_per_um = int(text.split()[3])
        if text.startswith("COMPONENTS"):
            inside = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement = text if text.startswith("- ") else statement + " " + text
        if not statement.endswith(";"):
            continue
        found = placement.search(statement)
        statement = ""
        if found:
            name, macro, x, y, orient = found.groups()
            width, height = (round(size * dbu_per_um) for size in sizes[macro])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            cells.append((name.replace("\\", ""), macro, pya.Box(int(x), int(y), int(x) + width, int(y) + height)))

# classes: the fix's logic, the cells that routing and repair added for it, and the rest
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("page_fix")
classes = [("other cells", "#d8d8d8"), ("fill and taps", "#f2f2f2"), ("diodes and buffers of the fix", "#e08a00"),
           ("the fix's gates and flip-flop", "#c81e1e")]
layers = {label: layout.layer(index + 1, 0) for index, (label, _) in enumerate(classes)}
window = pya.Box()
for name, macro, box in cells:
    if name.startswith("page_fix_") or name.startswith("u_fetch.page_passed"):
        label = classes[3][0]
        window += box
    elif name in added:
        label = classes[2][0]
    elif re.match(r"^(FILLER_|TAP_|PHY_)", name):
        label = classes[1][0]
    else:
        label = classes[0][0]
    top.shapes(layers[label]).insert(box)
window = window.enlarged(round(30 * dbu_per_um), round(30 * dbu_per_um))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for label, colour in classes:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[label]).layer}/0@1"
    properties.frame_color = 0x808080 if label == classes[0][0] else int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
pixels = view.get_pixels_with_options(1600, round(1600 * window.height() / window.width()), 0, 1, 0,
                                      pya.DBox(window) * layout.dbu)
pixels.write_png(f"{build}/page_fix.png")
print(f"page fix picture: {len(added)} added cells, window {window.width() / dbu_per_um:.0f} x "
      f"{window.height() / dbu_per_um:.0f} um")
