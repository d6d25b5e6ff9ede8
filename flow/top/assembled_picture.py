# Picture of the assembled top for the README, drawn by `make readme-picture`
#   klayout -zz -r assembled_picture.py -rd gds_file=... -rd bank_lef=... -rd picture=... -rd width=560
import re
import pya

# Errors are raised as RuntimeError, because KLayout ends with status 0 on a
# SystemExit that carries a message.
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Banks
# The kit's register file has no layout, so its cell is empty in the GDS. We
# put its LEF outline into the cell on a marker layer, and every bank of the
# eight lanes then shows where the lane's DEF placed it.
lef = open(bank_lef).read()
bank_name = re.search(r"^MACRO\s+(\S+)", lef, re.M).group(1)
bank_width, bank_height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M).groups())
bank = layout.cell(bank_name)
if bank is None:
    raise RuntimeError(f"{gds_file} holds no cell {bank_name}")
bank.shapes(layout.layer(1000, 0)).insert(pya.DBox(0, 0, bank_width, bank_height))

banks = 0
instances = top.begin_instances_rec()
instances.targets = [bank.cell_index()]
while not instances.at_end():
    banks += 1
    instances.next()
if banks != 72:
    raise RuntimeError(f"{gds_file} holds {banks} banks, not 72")

# Outlines of the die and the lanes
outline = layout.layer(1001, 0)
lane = layout.cell("cdu_lane")
if lane is None:
    raise RuntimeError(f"{gds_file} holds no cell cdu_lane")
lane.shapes(outline).insert(lane.bbox())
top.shapes(outline).insert(top.bbox())

# Decap, filler and tap cells
# The top fills its rows with decaps, whose diffusion would make the spine look
# as full as the lanes' logic. Their diffusion is moved to a layer drawn pale.
active = layout.layer(11, 0)
spare = layout.layer(1002, 0)
for cell in layout.each_cell():
    if cell.name.startswith(("DECAP", "FILLER", "TAPCELL")):
        cell.move(active, spare)

# Layers, bottom first
# Of the supply grid only M9 is drawn, pale and under the cells. M4 to M8 are
# left out, because their straps and the lanes' obstructions would hide the
# cells.
styles = [
    # source, fill, frame, dither pattern, frame width in pixels
    ("90/0", 0xeeeeee, 0xeeeeee, 0, 1),
    ("30/0", 0xb5dbb5, 0xb5dbb5, 0, 1),
    ("20/0", 0xf2d3a8, 0xf2d3a8, 0, 1),
    ("19/0", 0xe6def4, 0xe6def4, 0, 1),
    ("1002/0", 0xd8d8d8, 0xd8d8d8, 0, 1),
    ("11/0", 0xd9534f, 0xd9534f, 0, 1),
    ("1000/0", 0x2f5d8a, 0x1b3550, 0, 1),
    ("1001/0", 0x000000, 0x202020, 1, 3),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for source, fill, frame, dither, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# Picture
# Drawn at three times the size and scaled down, so that cells smaller than a
# pixel still shade it.
size = int(width)
box = top.dbbox().enlarged(2.0, 2.0)
height = round(size * box.height() / box.width())
view.save_image_with_options(picture, size, height, 0, 3, 0, box, False)
print(f"wrote {picture}, {size} x {height} px, {banks} banks")
