# ============================================================================
# placement_picture.py : placement and density pictures of a database
# ============================================================================

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

BIN_UM = 5.0
DENSITY_LIMIT = 0.60

# Unit colours by the name of the top-level instance
UNITS = [
    ("u_miss_queue",  0xE4572E),
    ("u_bank0",       0x17BEBB),
    ("u_bank1",       0x2E86AB),
    ("u_port_in_rx",  0x76B041),
    ("u_port_out_rx", 0x4C9A2A),
    ("u_port_in_tx",  0xFFC914),
    ("u_port_out_tx", 0xE0A800),
    ("u_inv_queue",   0x9B5DE5),
    ("u_fill_in",     0xF15BB5),
    ("u_regs",        0x00BBF9),
    ("u_ring_node",   0x00F5D4),
]
OTHER_COLOUR = 0xB0B0B0
MACRO_COLOUR = 0x505050
DENSITY_STEPS = [
    (0.40, 0x1A9850),
    (0.50, 0x91CF60),
    (0.60, 0xD9EF8B),
    (0.70, 0xFC8D59),
    (9.99, 0xD73027),
]


def fail(message):
    print(f"placement_picture: FAIL, {message}")
    sys.exit(1)


odb_path = os.environ.get("KMTT_ODB", "")
out_dir = os.environ.get("KMTT_PICTURES", "")
if not os.path.isfile(odb_path) or not out_dir:
    fail("KMTT_ODB must name a database and KMTT_PICTURES a folder")
os.makedirs(out_dir, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def render(layout, colours, path, width=1600):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer_index, colour in colours:
        info = layout.get_info(layer_index)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(width * die.dy() / die.dx())
    view.save_image(path, width, height)


# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
unit_layers = {name: layout.layer(10 + i, 0) for i, (name, _) in enumerate(UNITS)}

top.shapes(outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in block.getInsts():
    box = inst.getBBox()
    shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    master = inst.getMaster()
    if master.isBlock():
        top.shapes(macro_layer).insert(shape)
        continue
    if not inst.isPlaced():
        continue
    unit = inst.getName().split("/")[0]
    top.shapes(unit_layers.get(unit, other_layer)).insert(shape)

colours = [(outline, 0xF0F0F0), (other_layer, OTHER_COLOUR), (macro_layer, MACRO_COLOUR)]
colours += [(unit_layers[name], colour) for name, colour in UNITS]
render(layout, colours, os.path.join(out_dir, "placement.png"))

# ----------------------------------------------------------------------------
# Density: standard-cell area over the free area of each bin
# ----------------------------------------------------------------------------
bin_dbu = int(BIN_UM * dbu)
columns = max(1, core.dx() // bin_dbu)
rows = max(1, core.dy() // bin_dbu)
cells = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]


def spread(grid, box):
    x0 = max(box.xMin(), core.xMin())
    x1 = min(box.xMax(), core.xMin() + columns * bin_dbu)
    y0 = max(box.yMin(), core.yMin())
    y1 = min(box.yMax(), core.yMin() + rows * bin_dbu)
    for row in range((y0 - core.yMin()) // bin_dbu, min(rows, (y1 - 1 - core.yMin()) // bin_dbu + 1)):
        for column in range((x0 - core.xMin()) // bin_dbu, min(columns, (x1 - 1 - core.xMin()) // bin_dbu + 1)):
            bx0 = core.xMin() + column * bin_dbu
            by0 = core.yMin() + row * bin_dbu
            dx = min(x1, bx0 + bin_dbu) - max(x0, bx0)
            dy = min(y1, by0 + bin_dbu) - max(y0, by0)
            if dx > 0 and dy > 0:
                grid[row][column] += float(dx) * dy


for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    if inst.getMaster().isBlock():
        spread(blocked, inst.getBBox())
    else:
        spread(cells, inst.getBBox())

density_layout = kdb.Layout()
density_layout.dbu = 1.0 / dbu
density_top = density_layout.create_cell("density")
step_layers = [density_layout.layer(20 + i, 0) for i in range(len(DENSITY_STEPS))]
density_macros = density_layout.layer(2, 0)
density_outline = density_layout.layer(1, 0)
density_top.shapes(density_outline).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

bin_area = float(bin_dbu) * bin_dbu
worst = 0.0
over = 0
counted = 0
for row in range(rows):
    for column in range(columns):
        free = bin_area - blocked[row][column]
        x = core.xMin() + column * bin_dbu
        y = core.yMin() + row * bin_dbu
        shape = kdb.Box(x, y, x + bin_dbu, y + bin_dbu)
        if free < 0.25 * bin_area:
            density_top.shapes(density_macros).insert(shape)
            continue
        density = cells[row][column] / free
        counted += 1
        worst = max(worst, density)
        if density > DENSITY_LIMIT:
            over += 1
        for index, (limit, _) in enumerate(DENSITY_STEPS):
            if density <= limit:
                density_top.shapes(step_layers[index]).insert(shape)
                break

colours = [(density_outline, 0xF0F0F0), (density_macros, MACRO_COLOUR)]
colours += [(step_layers[i], colour) for i, (_, colour) in enumerate(DENSITY_STEPS)]
render(density_layout, colours, os.path.join(out_dir, "density.png"))

print(f"density: {counted} bins of {BIN_UM:.0f} um, worst {100 * worst:.1f} %, "
      f"{over} bins ({100.0 * over / max(counted, 1):.1f} %) over {100 * DENSITY_LIMIT:.0f} %")
print(f"pictures: {out_dir}/placement.png, {out_dir}/density.png")
