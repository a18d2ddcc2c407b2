# ============================================================================
# layout_picture.py : picture of the streamed layout's routing layers
# ============================================================================

# Run as: $PYTHON_EXE layout_picture.py GDS PNG. The routing layers M2 to
# M7 are drawn in solid colours over the macro outlines; cell interiors,
# M1 and the supply layers M8 and M9 are left out.

import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 3:
    print("layout_picture: FAIL, usage: layout_picture.py GDS PNG")
    sys.exit(1)
gds, png = sys.argv[1:]

# ASAP7 layer numbers, datatype 0
LAYERS = [
    ("M2", 20, 0x4C72B0),
    ("M3", 30, 0xDD8452),
    ("M4", 40, 0x55A868),
    ("M5", 50, 0xC44E52),
    ("M6", 60, 0x8172B3),
    ("M7", 70, 0x937860),
]

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in LAYERS:
    node = klay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
if box.empty():
    print(f"layout_picture: FAIL, {gds} has an empty top cell")
    sys.exit(1)
view.save_image(png, 1600, int(1600 * box.height() / box.width()))
print(f"picture: {png}")
