# Picture of release 1.3's foot with the spares in use, drawn by `make eco3-picture`
#   klayout -zz -r foot_picture.py -rd gds_file=... -rd groups=... -rd used=... -rd rewired=...
#     -rd picture=... -rd width=...
import re
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != "cdu":
    raise RuntimeError(f"{gds_file} has top cell {top.name}, not cdu")


# Cell lists
# One line a cell: instance, master, x and y of its lower-left corner in um.
def read_cells(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"(\S+) +(\S+) +(-?\d+\.?\d*) +(-?\d+\.?\d*)", line.strip())
        if not match:
            raise RuntimeError(f"{path}:{number}: unparsed line {line.strip()!r}")
        cells[match[1]] = (match[2], float(match[3]), float(match[4]))
    if not cells:
        raise RuntimeError(f"{path} lists no cells")
    return cells


# Each listed cell must stand in the layout where the list puts it; its drawn
# outline is returned, as in the pictures of release 1.2.
def outline(name, master, x, y):
    master_cell = layout.cell(master)
    if master_cell is None:
        raise RuntimeError(f"{gds_file} holds no cell {master} for {name}")
    probe = pya.DBox(x + 0.05, y + 0.12, x + 0.06, y + 0.15)
    placed = [instance.dbbox() for instance in top.each_overlapping_inst(probe)
              if instance.cell_index == master_cell.cell_index() and abs(instance.dbbox().left - x) < 0.03]
    if not placed:
        raise RuntimeError(f"{gds_file} has no {master} at ({x}, {y}) for {name}")
    return placed[0]


spares = read_cells(groups)
used_names = [line.strip() for line in open(used) if line.strip()]
missing = [name for name in used_names if name not in spares]
if missing:
    raise RuntimeError(f"used spares not in {groups}: {missing}")

# Group boxes in cyan, used spares in magenta, and the cells whose pins the
# fix rewired in orange
group_layer = layout.layer(1003, 0)
used_layer = layout.layer(1006, 0)
rewired_layer = layout.layer(1007, 0)
boxes = {}
for name, (master, x, y) in spares.items():
    group = re.match(r"(spare_g\d+)_", name)[1]
    boxes.setdefault(group, pya.DBox())
    boxes[group] += outline(name, master, x, y)
for box in boxes.values():
    top.shapes(group_layer).insert(box.enlarged(0.5, 0.5))
for name in used_names:
    top.shapes(used_layer).insert(outline(name, *spares[name]))
rewired_cells = read_cells(rewired)
for name, place in rewired_cells.items():
    if name not in spares:
        top.shapes(rewired_layer).insert(outline(name, *place).enlarged(0.3, 0.3))

# Decap and filler pale, as in the other pictures
active = layout.layer(11, 0)
pale = layout.layer(1002, 0)
for cell in layout.each_cell():
    if cell.name.startswith(("DECAP", "FILLER", "TAPCELL")):
        cell.move(active, pale)

# The foot: the spine's bottom 70 um
window = pya.DBox(158.0, 0.0, 204.0, 70.0)
styles = [
    # source, fill, frame, dither pattern, frame width in pixels
    ("30/0", 0xb5dbb5, 0xb5dbb5, 0, 1),
    ("20/0", 0xf2d3a8, 0xf2d3a8, 0, 1),
    ("19/0", 0xe6def4, 0xe6def4, 0, 1),
    ("1002/0", 0xd8d8d8, 0xd8d8d8, 0, 1),
    ("11/0", 0xd9534f, 0xd9534f, 0, 1),
    ("1003/0", 0x00b4f0, 0x00a0e0, 1, 3),
    ("1007/0", 0xff9900, 0xff7700, 1, 3),
    ("1006/0", 0xd000d0, 0x900090, 0, 1),
]
layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.show_layout(layout, False)
layout_view.max_hier()
layout_view.clear_layers()
for source, fill, frame_color, dither, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = dither
    properties.width = line
    layout_view.insert_layer(layout_view.end_layers(), properties)

width = int(width)
height = round(width * window.height() / window.width())
layout_view.save_image_with_options(picture, width, height, 0, 3, 0, window, False)
print(f"wrote {picture}, {width} x {height} px, {len(boxes)} groups, {len(used_names)} used spares, "
      f"{len([name for name in rewired_cells if name not in spares])} other rewired cells")
