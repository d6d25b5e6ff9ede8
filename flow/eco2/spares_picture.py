# Pictures of release 1.2 with its spare-cell groups boxed, drawn by `make eco2-pictures`
#   klayout -zz -r spares_picture.py -rd gds_file=... -rd bank_lef=... -rd lane_groups=... -rd top_groups=...
#     -rd view=assembled|lane|spine -rd picture=... -rd width=...
import re
import pya

# Errors are raised as RuntimeError, because KLayout ends with status 0 on a
# SystemExit that carries a message.
lane_groups = globals().get("lane_groups", "")
top_groups = globals().get("top_groups", "")
needed = {"assembled": (lane_groups, top_groups), "lane": (lane_groups,), "spine": (top_groups,)}
if view not in needed:
    raise RuntimeError(f"view {view!r} is none of assembled, lane or spine")
if not all(needed[view]):
    raise RuntimeError(f"the {view} view needs its group lists (lane_groups={lane_groups!r}, top_groups={top_groups!r})")

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
level = "cdu_lane" if view == "lane" else "cdu"
if top.name != level:
    raise RuntimeError(f"{gds_file} has top cell {top.name}, not {level}")


# Group lists
# One line a cell (instance, master, x and y of its lower-left corner in um).
# The group is the spare_gNN prefix of the instance name, and tie cells
# belong to their group too.
def read_groups(path):
    groups = {}
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"(spare_g\d+)_\w+ +(\S+) +(-?\d+\.?\d*) +(-?\d+\.?\d*)", line.strip())
        if not match:
            raise RuntimeError(f"{path}:{number}: unparsed line {line.strip()!r}")
        groups.setdefault(match[1], []).append((match[2], float(match[3]), float(match[4])))
    if not groups:
        raise RuntimeError(f"{path} lists no spare cells")
    return groups


# Each listed cell must stand in the layout where the list puts it, and its
# group's box is the union of the placed cells' outlines. The probe sits half
# a row up, because the outlines of the rows above and below overlap a row's
# edges. The left edge is matched within 0.03 um (about half a site), because
# a cell's drawn outline can be narrower than its footprint and a flipped cell
# has the gap on its left.
def group_boxes(cell, path):
    boxes = {}
    for group, cells in read_groups(path).items():
        box = pya.DBox()
        for master, x, y in cells:
            master_cell = layout.cell(master)
            if master_cell is None:
                raise RuntimeError(f"{gds_file} holds no cell {master}, listed in {path}")
            probe = pya.DBox(x + 0.05, y + 0.12, x + 0.06, y + 0.15)
            placed = [instance.dbbox() for instance in cell.each_overlapping_inst(probe)
                      if instance.cell_index == master_cell.cell_index()
                      and abs(instance.dbbox().left - x) < 0.03]
            if not placed:
                raise RuntimeError(f"{gds_file}: {cell.name} has no {master} at ({x}, {y}) as {path} lists")
            box += placed[0]
        boxes[group] = box
    return boxes


def count_placed(cell):
    count = 0
    instances = top.begin_instances_rec()
    instances.targets = [cell.cell_index()]
    while not instances.at_end():
        count += 1
        instances.next()
    return count


# Lanes and outlines
outline = layout.layer(1001, 0)
top.shapes(outline).insert(top.bbox())
if view != "lane":
    lane = layout.cell("cdu_lane")
    if lane is None:
        raise RuntimeError(f"{gds_file} holds no cell cdu_lane")
    lanes = count_placed(lane)
    if lanes != 8:
        raise RuntimeError(f"{gds_file} holds {lanes} lanes, not 8")
    lane.shapes(outline).insert(lane.bbox())

# Banks
# The register file's cell is empty, since the kit has no layout for it. Its
# LEF outline goes into the cell on a marker layer, so the banks show where
# the DEF placed them.
lef = open(bank_lef).read()
bank_name = re.search(r"^MACRO\s+(\S+)", lef, re.M).group(1)
bank_width, bank_height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M).groups())
bank = layout.cell(bank_name)
if bank is None:
    raise RuntimeError(f"{gds_file} holds no cell {bank_name}")
bank.shapes(layout.layer(1000, 0)).insert(pya.DBox(0, 0, bank_width, bank_height))

banks = count_placed(bank)
banks_expected = 9 if view == "lane" else 72
if banks != banks_expected:
    raise RuntimeError(f"{gds_file} holds {banks} banks, not {banks_expected}")

# Spare groups
# Each box is the group's extent enlarged by 1 um, so that even the smallest
# group shows at the assembled picture's scale. In the assembled view the
# lane's boxes go into the lane cell itself, and all eight lanes show them,
# mirrored with the lane where it is.
frame = layout.layer(1003, 0)
lane_boxes = {}
top_boxes = {}
if view != "spine":
    lane_cell = top if view == "lane" else lane
    lane_boxes = group_boxes(lane_cell, lane_groups)
    for box in lane_boxes.values():
        lane_cell.shapes(frame).insert(box.enlarged(1.0, 1.0))
if view != "lane":
    top_boxes = group_boxes(top, top_groups)
    for box in top_boxes.values():
        top.shapes(frame).insert(box.enlarged(1.0, 1.0))

# Window
# The spine's picture is cut to x 158 to 204 um, which keeps a strip of each
# lane column beside it.
if view == "spine":
    window = pya.DBox(158.0, top.dbbox().bottom, 204.0, top.dbbox().top).enlarged(0.0, 1.0)
else:
    window = top.dbbox().enlarged(2.0, 2.0)

# Labels
# The group's number goes on a white plate beside its box, so that it reads
# over the cells. The plate goes above the box, else below, right or left,
# wherever it first covers no other box or plate, because groups can stand
# closer than a label's height. KLayout's stroke font scales with the
# picture, where the default bitmap font would not.
if view in ("lane", "spine"):
    plate = layout.layer(1004, 0)
    lettering = layout.layer(1005, 0)
    label_height = 3.0 if view == "lane" else 2.5
    drawn = {group: box.enlarged(1.0, 1.0) for group, box in (lane_boxes if view == "lane" else top_boxes).items()}
    taken = list(drawn.values())
    for group, box in drawn.items():
        name = group.replace("spare_", "")
        plate_outline = pya.DBox(0, 0, 0.8 * label_height * len(name) + 0.8, 1.5 * label_height)
        places = [
            pya.DVector(box.left, box.top),
            pya.DVector(box.left, box.bottom - plate_outline.height()),
            pya.DVector(box.right, box.bottom),
            pya.DVector(box.left - plate_outline.width(), box.bottom),
        ]
        free = [corner for corner in places if plate_outline.moved(corner).inside(window)
                and not any(plate_outline.moved(corner).overlaps(other) for other in taken)]
        if not free:
            print(f"note: no free place for the label of {name}, drawn above its box")
        corner = (free or places)[0]
        taken.append(plate_outline.moved(corner))
        top.shapes(plate).insert(plate_outline.moved(corner))
        label = pya.DText(name, pya.DTrans(corner + pya.DVector(0.4, 0.35 * label_height)))
        label.size = label_height
        top.shapes(lettering).insert(label)

# Decap, filler and tap cells
# Their diffusion is moved to a layer drawn pale, so that the spine's decaps
# do not look like logic.
active = layout.layer(11, 0)
pale = layout.layer(1002, 0)
for cell in layout.each_cell():
    if cell.name.startswith(("DECAP", "FILLER", "TAPCELL")):
        cell.move(active, pale)

# Layers, bottom first
# Of the top's supply grid only M9 is drawn, pale and under the cells. M4 to
# M8 are left out, because their straps and the lanes' obstructions would
# hide the cells.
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
    ("1003/0", 0x00b4f0, 0x00a0e0, 1, 4),
    ("1004/0", 0xffffff, 0x111111, 0, 1),
    ("1005/0", 0x111111, 0x111111, 0, 1),
]

layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("text-visible", "true")
layout_view.set_config("text-font", "2")
layout_view.set_config("apply-text-trans", "true")
layout_view.set_config("text-color", "#111111")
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

# Picture
# Drawn at three times the size and scaled down, so that cells smaller than a
# pixel still shade it.
width = int(width)
height = round(width * window.height() / window.width())
layout_view.save_image_with_options(picture, width, height, 0, 3, 0, window, False)
print(f"wrote {picture}, {width} x {height} px, {banks} banks, "
      f"{len(lane_boxes)} lane groups and {len(top_boxes)} top groups boxed")
