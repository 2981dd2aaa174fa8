import os
import re

import klayout.db as db
import klayout.lay as lay

# INPUTS
# The picture shows the gcell edges that the global router's congestion report
# (CONGESTION_RPT, the route stage's congestion.rpt) lists as over the adjusted
# capacity, over the die, tiles and RAMs of the top's DEF (CONGESTION_DEF).
# The macro sizes come from the LEF files in CONGESTION_LEFS.
report_path = os.environ["CONGESTION_RPT"]
def_path = os.environ["CONGESTION_DEF"]
lef_paths = os.environ["CONGESTION_LEFS"].split()
png_path = os.environ["CONGESTION_PNG"]
width = int(os.environ.get("CONGESTION_WIDTH", "1400"))

# MACRO SIZES
sizes = {}
for path in lef_paths:
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# DIE AND MACROS
with open(def_path) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in
       re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = []
for name, master, x, y, orientation in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
    if master in sizes and (master == "mlse_tile" or master.startswith("fakeram")):
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        macros.append((master, int(x) / scale, int(y) / scale, size_x, size_y))
if not macros:
    raise SystemExit(f"{def_path}: no tile or RAM placed")

# OVERFLOWING EDGES
entries = re.findall(r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     open(report_path).read())

# DRAWING
# A gcell is 0.57 um, under two pixels at this width, so each edge is drawn as
# a square of 3 um round its gcell.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layer_die = layout.layer(1, 0)
layer_tile = layout.layer(2, 0)
layer_ram = layout.layer(3, 0)
layer_over = {1: layout.layer(10, 0), 2: layout.layer(11, 0), 3: layout.layer(12, 0)}
top.shapes(layer_die).insert(db.DBox(*die))
for master, x, y, size_x, size_y in macros:
    layer = layer_tile if master == "mlse_tile" else layer_ram
    top.shapes(layer).insert(db.DBox(x, y, x + size_x, y + size_y))
total = 0
for amount, x1, y1, x2, y2 in entries:
    amount = int(amount)
    total += amount
    middle_x = (float(x1) + float(x2)) / 2
    middle_y = (float(y1) + float(y2)) / 2
    top.shapes(layer_over[min(amount, 3)]).insert(db.DBox(middle_x - 1.5, middle_y - 1.5, middle_x + 1.5, middle_y + 1.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = [(1, 0xf0f0f0, 0x404040), (2, 0xc8d8f0, 0x5070a0), (3, 0xe0e0c8, 0x808060),
          (10, 0xffa020, 0xffa020), (11, 0xe02020, 0xe02020), (12, 0x800000, 0x800000)]
for number, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(png_path, width, height)
print(f"{png_path}: {len(entries)} gcell edges over the adjusted capacity, {total} tracks in all, "
      f"{len(macros)} macros")
