import os
import pya

flow_home = os.environ["FLOW_HOME"]
build = os.path.abspath(os.environ["BUILD"])
stage = os.environ.get("LAYOUT_STAGE", "placed")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{build}/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(f"{build}/{stage}.def", options, True)
view.max_hier()

# wires, rails and labels would hide the cells, so only outlines, blockages, pins and macro obstructions stay
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name.split("/")[0].split("@")[0].strip()
    shown = name == "OUTLINE" or name == "PLACEMENT_BLK" or name.endswith(".PIN") or name.endswith(".OBS")
    if not shown:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(f"{build}/{stage}.png", 1600, 1000)
