# Layout picture of a stage's DEF, drawn by KLayout in batch mode
import os
import pya

build = os.environ["BUILD_DIR"]
stage = os.environ.get("IMAGE_STAGE", "5_place")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

with open(os.path.join(build, stage + ".lefs")) as lef_list:
    lefs = lef_list.read().split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("drawing-workers", os.environ.get("THREADS", "4"))
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines, macro obstructions, the upper grid and the pins, so that the floorplan reads at this size
shown = {(189, 4), (50, 4), (126, 0), (134, 0), (10, 2), (30, 2)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "2400"))
view.save_image(os.path.join(build, os.environ.get("IMAGE_FILE", "place.png")), width, width // 2)
