# The final DEF as GDS, with the cells' own layouts merged in:
#   klayout -zz -r stream.py -rd def_file=... -rd gds_file=... -rd platform=...
import sys
import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeregfile_128x64.lef",
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells read from LEF are emptied, vias aside, and filled from the GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Library cells that the lane does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.delete()

# The register file has no layout in the kit; any other empty cell is an error.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeregfile"))
if empty:
    print("ERROR: cells without a layout: " + " ".join(empty[:20]))
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}, top cell {top.name}")
