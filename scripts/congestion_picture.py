# ============================================================================
# congestion_picture.py : global-route demand over track capacity per bin
# ============================================================================

# Run as: openroad -python congestion_picture.py, with KMTT_ODB (a database
# of the routed block), KMTT_GUIDES (the global router's route.guide) and
# KMTT_PICTURE (the PNG to write). Each guide box on a layer counts one
# track of that layer in every global-route cell that it covers; a bin's
# usage is that demand over the layer's raw track count, supply straps
# included, so the figure is an upper bound.

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

BIN_UM = 5.0
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
STEPS = [
    (0.40, 0x1A9850),
    (0.60, 0x91CF60),
    (0.75, 0xD9EF8B),
    (0.90, 0xFC8D59),
    (9.99, 0xD73027),
]
MACRO_COLOUR = 0x505050


def fail(message):
    print(f"congestion_picture: FAIL, {message}")
    sys.exit(1)


odb_path = os.environ.get("KMTT_ODB", "")
guide_path = os.environ.get("KMTT_GUIDES", "")
picture = os.environ.get("KMTT_PICTURE", "")
if not os.path.isfile(odb_path) or not os.path.isfile(guide_path) or not picture:
    fail("KMTT_ODB and KMTT_GUIDES must name files and KMTT_PICTURE a PNG")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bin_dbu = int(BIN_UM * dbu)
columns = die.dx() // bin_dbu + 1
rows = die.dy() // bin_dbu + 1

# Demand and capacity, per bin and direction, in um of track
demand = {d: [[0.0] * columns for _ in range(rows)] for d in ("H", "V")}
capacity = {d: [[0.0] * columns for _ in range(rows)] for d in ("H", "V")}
for row in range(rows):
    for column in range(columns):
        for layer, pitch in PITCH_UM.items():
            capacity[DIRECTION[layer]][row][column] += BIN_UM * BIN_UM / pitch

boxes = 0
with open(guide_path) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH_UM:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        direction = DIRECTION[fields[4]]
        boxes += 1
        for row in range(max(0, y0 // bin_dbu), min(rows, (y1 - 1) // bin_dbu + 1)):
            for column in range(max(0, x0 // bin_dbu), min(columns, (x1 - 1) // bin_dbu + 1)):
                bx0 = column * bin_dbu
                by0 = row * bin_dbu
                dx = min(x1, bx0 + bin_dbu) - max(x0, bx0)
                dy = min(y1, by0 + bin_dbu) - max(y0, by0)
                if dx <= 0 or dy <= 0:
                    continue
                # One track along the layer's direction through the covered part
                length = dx if direction == "H" else dy
                demand[direction][row][column] += float(length) / dbu
if boxes == 0:
    fail(f"no guide boxes on M2 to M7 in {guide_path}")

# Picture
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
step_layers = [layout.layer(20 + i, 0) for i in range(len(STEPS))]
top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

worst = 0.0
over = 0
for row in range(rows):
    for column in range(columns):
        usage = max(demand[d][row][column] / capacity[d][row][column] for d in ("H", "V"))
        worst = max(worst, usage)
        if usage > STEPS[2][0]:
            over += 1
        x = column * bin_dbu
        y = row * bin_dbu
        shape = kdb.Box(x, y, min(x + bin_dbu, die.xMax()), min(y + bin_dbu, die.yMax()))
        for index, (limit, _) in enumerate(STEPS):
            if usage <= limit:
                top.shapes(step_layers[index]).insert(shape)
                break
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        top.shapes(macro_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = [(outline, 0xF0F0F0)] + [(step_layers[i], c) for i, (_, c) in enumerate(STEPS)]
for layer_index, colour in colours + [(macro_layer, MACRO_COLOUR)]:
    info = layout.get_info(layer_index)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if layer_index != macro_layer else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, int(1600 * die.dy() / die.dx()))

print(f"congestion: {rows * columns} bins of {BIN_UM:.0f} um, worst {100 * worst:.1f} % of raw tracks, "
      f"{over} bins over {100 * STEPS[2][0]:.0f} %")
print(f"picture: {picture}")
