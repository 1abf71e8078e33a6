"""Layout picture of a placed DEF, about 800 pixels wide: python3 scripts/layout_picture.py DEF PNG"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram7_256x34.lef", "fakeram_256x64.lef"]

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
options = db.LoadLayoutOptions()
options.lefdef_config = config

# Cells as grey outlines, macros by their M3 obstruction (no cell or wire
# uses M3 before routing), soft blockages and the M9 mesh
shown = [
    ("OUTLINE", 0, 0xB8B8B8, 1),
    ("M3", 3, 0x3050A0, 0),
    ("BLOCKAGE", 0, 0xE0A020, 2),
    ("M9", 0, 0xD04040, 3),
]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
for name, datatype, color, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] == name and info.datatype == datatype:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.max_hier()
box = layout.top_cell().bbox()
width = 800
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print("layout picture: %s, %d x %d pixels" % (picture, width, height))
