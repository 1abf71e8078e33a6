"""Layout picture of a DEF, 800 pixels wide:
python3 scripts/layout_picture.py DEF PNG [placed|routed]

placed (the default): cell outlines, macros, soft blockages and the M9 mesh.
routed: the same outlines and macros under the signal wires of M2 to M5, the
wires of M6 and M7 (where the clock trunks run) and the M9 mesh."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
picture = sys.argv[2]
mode = sys.argv[3] if len(sys.argv) > 3 else "placed"
if mode not in ("placed", "routed"):
    sys.exit("layout picture: mode %s is neither placed nor routed" % mode)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram7_256x34.lef", "fakeram_256x64.lef"]

SPECIAL_DATATYPE = 5

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
if mode == "routed":
    config.special_routing_datatype = SPECIAL_DATATYPE
options = db.LoadLayoutOptions()
options.lefdef_config = config

# Cells as grey outlines, macros by their M3 obstruction, soft blockages and
# the M9 mesh; for a routed DEF the signal wires of M4 to M7 (M6 and M7 carry
# the clock trunks) over the outlines, and the power mesh of M9 alone among
# the special wires, which the reader keeps on a datatype of their own
placed_layers = [
    ("OUTLINE", 0, 0xB8B8B8, 1),
    ("M3", 3, 0x3050A0, 0),
    ("BLOCKAGE", 0, 0xE0A020, 2),
    ("M9", 0, 0xD04040, 3),
]
routed_layers = [
    ("OUTLINE", 0, 0xC8C8C8, 1),
    ("M3", 3, 0x3050A0, 0),
    ("M4", 0, 0xB0D0E8, 1),
    ("M5", 0, 0xB0D0E8, 1),
    ("M6", 0, 0xE08020, 0),
    ("M7", 0, 0xC03030, 0),
    ("M9", SPECIAL_DATATYPE, 0x9060A0, 3),
]
shown = placed_layers if mode == "placed" else routed_layers

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
layout = view.active_cellview().layout()
drawn = []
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
            drawn.append((name, datatype))
missing = [(name, datatype) for name, datatype, color, pattern in shown if (name, datatype) not in drawn]
if missing:
    print("layout picture: not in the DEF, so not drawn: %s" % missing)
if not drawn:
    sys.exit("layout picture: none of the layers to draw is in %s" % def_file)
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
print("layout picture (%s): %s, %d x %d pixels" % (mode, picture, width, height))
