# Picture of the placed trial top, drawn from its DEF by `make top-1200-picture`
#   klayout -zz -r placement_picture.py -rd def_file=... -rd lefs="..." -rd picture=... -rd width=...
import re
import pya

# Errors are raised as RuntimeError, because KLayout ends with status 0 on a
# SystemExit that carries a message.
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
if "cdu_lane" not in sizes:
    raise RuntimeError(f"no cdu_lane among the LEFs {lefs}")

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", components)
if not placed:
    raise RuntimeError(f"{def_file} has no placed component")

# Layers, bottom first
# source, fill, frame, dither pattern, frame width in pixels
styles = {
    "die": ("1/0", 0xffffff, 0x000000, 1, 2),
    "lane": ("2/0", 0xd5dce6, 0x2f5d8a, 0, 1),
    "rvt": ("3/0", 0xd9534f, 0xd9534f, 0, 1),
    "lvt": ("4/0", 0x5cb85c, 0x5cb85c, 0, 1),
    "slvt": ("5/0", 0xf0ad4e, 0xf0ad4e, 0, 1),
    "flop": ("6/0", 0x2f5d8a, 0x2f5d8a, 0, 1),
    "spare": ("7/0", 0x00bcd4, 0x00bcd4, 0, 1),
    "group": ("8/0", 0xffffff, 0x0097a7, 1, 2),
}
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("cdu")
layers = {name: layout.layer(*[int(part) for part in style[0].split("/")]) for name, style in styles.items()}
top.shapes(layers["die"]).insert(pya.DBox(*die))

groups = {}
counts = dict.fromkeys(styles, 0)
for name, master, x, y, orient in placed:
    if master not in sizes:
        raise RuntimeError(f"{def_file}: no size for {master} of {name}")
    cell_width, cell_height = sizes[master]
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + cell_width, int(y) / units + cell_height)
    group = re.match(r"(spare_g\d+)_", name)
    if master == "cdu_lane":
        kind = "lane"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif group:
        kind = "spare"
        groups[group[1]] = groups.get(group[1], pya.DBox()) + box
    elif master.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = {"R": "rvt", "L": "lvt", "SL": "slvt"}[master.rsplit("_", 1)[1]]
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
for box in groups.values():
    top.shapes(layers["group"]).insert(box.enlarged(0.6, 0.6))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, (source, fill, frame, dither, line) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# Drawn at three times the size and scaled down, so that cells smaller than a
# pixel still shade it.
size = int(width)
box = pya.DBox(*die).enlarged(2.0, 2.0)
height = round(size * box.height() / box.width())
view.save_image_with_options(picture, size, height, 0, 3, 0, box, False)
print(f"wrote {picture}, {size} x {height} px: {counts['lane']} lanes, {counts['flop']} flops, "
      f"{counts['lvt']} LVT, {counts['rvt']} RVT and {counts['slvt']} SLVT cells, {len(groups)} spare groups")
