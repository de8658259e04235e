import os
import sys
import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
build = os.path.abspath(os.environ["BUILD"])
design = "vdv"
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"

# the platform's layer map, with the lef files named in full, since its own list counts from the def's folder
technology = pya.Technology()
technology.load(f"{flow_home}/platforms/sky130hd/sky130hd.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{build}/views/{sram}.lef",
]
# placement blockages and regions have no mask layer and would be numbered at random
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(design)

# the def's cells are outlines only, so their layouts come from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
layout.read(f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/gds/{sram}.gds")

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# block pins come out on the pin datatype alone; draw them on the metal too, as the cells' own pins are
for name, number in metals.items():
    pin = stream.find_layer(number, 16)
    if pin is None:
        continue
    drawing = stream.layer(number, 20)
    stream_top.shapes(drawing).insert(stream_top.shapes(pin))

# the platform map sends metal fill to layers that the decks don't read, and the flow draws none
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 28 or "FILL" in info.name or info.name in ("PLACEMENT_BLK", "REGIONS"):
        print(f"[ERROR] unexpected layer {info}")
        errors += 1

stream.write(f"{build}/final.gds")
print(f"streamed {build}/final.gds, {errors} errors")
if errors:
    sys.exit(1)
