# GDS of the final DEF with the kit's cell and SRAM layouts, and a picture of the routing
import os
import re
import sys
import pya

build = os.environ["BUILD_DIR"]
design = os.environ.get("DESIGN", "sukkur_bde")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")

with open(os.path.join(build, "9_final.lefs")) as lef_list:
    lefs = lef_list.read().split()
layouts = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
for lef in lefs[2:]:
    master = os.path.splitext(os.path.basename(lef))[0]
    layouts.append(os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", master + ".gds"))

# DEF with the LEF views, pins drawn on their metal and on the pin purpose
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.path.join(build, "9_final.def"), options)
top = layout.cell(design)

# Cell views are emptied and filled from the kit's layouts, which read in by cell name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

# The SRAM layouts hold a few empty placeholder cells by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
errors = []
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        errors.append("cell %s is not placed" % cell.name)
if errors:
    print("\n".join(errors))
    sys.exit(1)
final.write(os.path.join(build, "final_unfilled.gds"))
print("final_unfilled.gds: %d cells, top %s" % (final.cells(), design))

# Routing picture: metals and the macro outlines
view = pya.LayoutView()
view.set_config("drawing-workers", os.environ.get("THREADS", "4"))
view.load_layout(os.path.join(build, "final_unfilled.gds"), True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.path.join(build, "route.png"), 2400, 1200)
