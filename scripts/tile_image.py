import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from spare_cells import group_faults, read_groups

SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
RAM_PORTS = ("sbuf_", "surv_")

# Unit groups by the first part of a register's hierarchical name
GROUPS = [
    ("feed", "sample feed", ["u_feed"]),
    ("tables", "tables", ["u_tables"]),
    ("difference", "T1 difference", ["u_t1_diff"]),
    ("branch", "branch metrics", ["u_branch"]),
    ("acs", "add-compare-select", ["u_acs", "u_schedule"]),
    ("survivor", "survivor bank", ["u_survivor"]),
    ("output", "traceback, output", ["u_traceback", "u_output"]),
]
group_of_instance = {instance: key for key, _, instances in GROUPS for instance in instances}

# The netlist is flat and only registers and clock gates keep their unit's
# name. Gates of the synthesis and of the repair's restructuring take the unit
# of the cells they drive. Clock tree, port and repair buffers get one too, so
# that the vote passes through them, but are drawn grey.
VOTED_NAME = re.compile(r"_\d+_|remap\d+")
LARGEST_VOTING_NET = 24

# Scan and clock pins join registers of every unit, so they cast no vote.
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}

def_path = os.environ["TILE_IMAGE_DEF"]
lef_paths = os.environ["TILE_IMAGE_LEFS"].split()
sites_path = os.environ["TILE_IMAGE_SITES"]
png_path = os.environ["TILE_IMAGE_PNG"]
width = int(os.environ.get("TILE_IMAGE_WIDTH", "820"))
spare_groups_path = os.environ.get("TILE_IMAGE_SPARE_GROUPS")


def fail(message):
    print(f"tile_image: {message}", file=sys.stderr)
    sys.exit(1)


# MASTERS AND SITES
sizes = {}
classes = {}
outputs = {}
site_sizes = {}
for path in lef_paths:
    macro = None
    site = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                site_sizes[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro not in classes:
                classes[macro] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None

# BIT-SLICE SITES
with open(sites_path) as handle:
    bitslice = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
if not bitslice:
    fail(f"{sites_path}: no bit-slice register")


def words_of_statements(handle, end):
    statement = []
    for line in handle:
        if line.startswith(end):
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    fail(f"{def_path}: no {end}")


# DEF
scale = None
die = None
rows = []
cells = {}
masters = {}
pins = []
nets = []
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
            die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
        elif words[:1] == ["ROW"]:
            rows.append(words)
        elif words[:1] == ["COMPONENTS"]:
            break
    else:
        fail(f"{def_path}: no COMPONENTS section")
    if scale is None or die is None or not rows:
        fail(f"{def_path}: no UNITS, DIEAREA or ROW before COMPONENTS")

    for words in words_of_statements(handle, "END COMPONENTS"):
        name = words[1].replace("\\", "")
        master = words[2]
        if master not in sizes:
            fail(f"{def_path}: no size for master {master} in {' '.join(lef_paths)}")
        if SKIPPED_CLASSES.intersection(classes.get(master, [])[1:]):
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                break
        else:
            fail(f"{def_path}: {name} ({master}) is not placed")
        x = int(words[index + 2]) / scale
        y = int(words[index + 3]) / scale
        size_x, size_y = sizes[master]
        if words[index + 5] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        cells[name] = db.DBox(x, y, x + size_x, y + size_y)
        masters[name] = master

    for line in handle:
        if line.startswith("PINS"):
            break
    else:
        fail(f"{def_path}: no PINS section")
    for words in words_of_statements(handle, "END PINS"):
        if "SPECIAL" in words:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                break
        else:
            fail(f"{def_path}: pin {words[1]} is not placed")
        pins.append((words[1], int(words[index + 2]) / scale, int(words[index + 3]) / scale))

    # Only the connections at the head of each net are kept, because the
    # routes behind them are most of the file.
    for line in handle:
        if line.startswith("NETS"):
            break
    else:
        fail(f"{def_path}: no NETS section")
    connections = None
    for line in handle:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            connections = []
            nets.append(connections)
            words = words[2:]
        if connections is not None:
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    connections = None
                    break
                if word == "(" and words[index + 1] != "PIN" and words[index + 2] not in SKIPPED_PINS:
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
    else:
        fail(f"{def_path}: NETS has no end")

die = db.DBox(*[value / scale for value in die])
row_boxes = []
for words in rows:
    site_x, site_y = site_sizes.get(words[2], (None, None))
    if site_x is None:
        fail(f"{def_path}: no size for site {words[2]} in {' '.join(lef_paths)}")
    x = int(words[3]) / scale
    y = int(words[4]) / scale
    row_boxes.append(db.DBox(x, y, x + int(words[7]) * int(words[11]) / scale, y + site_y))
core = row_boxes[0]
for box in row_boxes[1:]:
    core += box

# UNITS
units = {}
for name in cells:
    if "." not in name:
        continue
    instance = name.split(".", 1)[0]
    if instance not in group_of_instance:
        fail(f"{def_path}: {name} belongs to no unit group")
    units[name] = group_of_instance[instance]
registers = len(units)

missing = sorted(bitslice - cells.keys())
if missing:
    fail(f"{def_path}: {len(missing)} bit-slice registers of {sites_path} are not placed, first {missing[0]}")

loads = {name: [] for name in cells}
neighbours = {name: [] for name in cells}
for connections in nets:
    placed = [(name, pin) for name, pin in connections if name in cells]
    drivers = [name for name, pin in placed if pin in outputs[masters[name]]]
    for driver in drivers:
        loads[driver].extend(name for name, _ in placed if name != driver)
    if len(placed) <= LARGEST_VOTING_NET:
        for name, _ in placed:
            neighbours[name].extend(other for other, _ in placed if other != name)

# Each pass assigns the cells one more level of logic before a register, from
# the units of the pass before, so the order of the cells does not matter.
# Cells that drive no assigned cell (ties, logic to the ports) then take the
# unit of the cells they share small nets with.
rank = {key: number for number, (key, _, _) in enumerate(GROUPS)}
passes = 0
for voters in (loads, neighbours):
    while True:
        found = {}
        for name, others in voters.items():
            if name in units:
                continue
            votes = Counter(units[other] for other in others if other in units)
            if votes:
                found[name] = min(votes, key=lambda key: (-votes[key], rank[key]))
        if not found:
            break
        units.update(found)
        passes += 1

drawn = {key: [] for key, _, _ in GROUPS}
drawn["other"] = []
drawn["bitslice"] = []
if spare_groups_path:
    drawn["spare"] = []
for name, box in cells.items():
    if name in bitslice:
        drawn["bitslice"].append(box)
    elif spare_groups_path and name.startswith("spare_"):
        drawn["spare"].append(box)
    elif "." in name or (VOTED_NAME.fullmatch(name) and name in units):
        drawn[units[name]].append(box)
    else:
        drawn["other"].append(box)
for key, caption, _ in GROUPS:
    if not drawn[key]:
        fail(f"{def_path}: no cell of the unit group {caption}")

# SPARE CELLS
# Every group that the floorplan wrote must be in the DEF with all its cells.
if spare_groups_path:
    spare_names = [name for name in cells if name.startswith("spare_")]
    faults = group_faults(spare_names, spare_groups_path)
    if faults:
        fail(f"{def_path}: " + f"\n{def_path}: ".join(faults))
    group_count = len(read_groups(spare_groups_path))

ram_pins = [pin for pin in pins if pin[0].startswith(RAM_PORTS)]
other_pins = [pin for pin in pins if not pin[0].startswith(RAM_PORTS)]
if not ram_pins:
    fail(f"{def_path}: no sbuf_ or surv_ pin")

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tile")
text = db.TextGenerator.default_generator()


def label(string, height, layer, left):
    region = text.text(string, layout.dbu, height / text.dheight())
    bounds = region.bbox()
    shift = db.Vector(round(left.x / layout.dbu) - bounds.left,
                      round(left.y / layout.dbu) - bounds.center().y)
    top.shapes(layer).insert(region.moved(shift))
    return bounds.width() * layout.dbu


# Layer numbers are made up. Each one gets its colour and fill below, and a
# layer later in the list is drawn over the ones before it.
styles = [
    ("die", 0xf8f8f8, 0xa0a0a0),
    ("feed", 0x5b9bd5, 0x5b9bd5),
    ("tables", 0xf2c14e, 0xf2c14e),
    ("difference", 0xd9825b, 0xd9825b),
    ("branch", 0x6bb35a, 0x6bb35a),
    ("acs", 0xb08fd8, 0xb08fd8),
    ("survivor", 0x4fc3c0, 0x4fc3c0),
    ("output", 0xf08a9c, 0xf08a9c),
    ("other", 0xc4c4c4, 0xc4c4c4),
    ("bitslice", 0x151515, 0x151515),
    ("core", 0x404040, 0x404040),
    ("ram_pin", 0xd62020, 0xd62020),
    ("pin", 0x5a3a8a, 0x5a3a8a),
    ("legend", 0x202020, 0x202020),
]
if spare_groups_path:
    above = [name for name, _, _ in styles].index("bitslice") + 1
    styles.insert(above, ("spare", 0xff00ff, 0xff00ff))
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(styles)}


# Outlines are 0.15 um wide, a little over a pixel at 820 px.
def frame(box, thickness=0.15):
    ring = db.DPolygon(box)
    ring.insert_hole(db.DBox(box.left + thickness, box.bottom + thickness, box.right - thickness, box.top - thickness))
    return ring


top.shapes(layers["die"]).insert(die)
top.shapes(layers["core"]).insert(frame(core))
for key, boxes in drawn.items():
    for box in boxes:
        top.shapes(layers[key]).insert(box)

# A pin shape is under 0.05 um wide, so each pin is drawn as a mark from the
# die edge across the margin to the core.
depth = min(core.left - die.left, die.top - core.top, core.bottom - die.bottom, die.right - core.right)
half = 0.12
for key, group in (("ram_pin", ram_pins), ("pin", other_pins)):
    for _, x, y in group:
        edges = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(edges, key=edges.get)
        if edge == "north":
            mark = db.DBox(x - half, die.top - depth, x + half, die.top)
        elif edge == "south":
            mark = db.DBox(x - half, die.bottom, x + half, die.bottom + depth)
        elif edge == "west":
            mark = db.DBox(die.left, y - half, die.left + depth, y + half)
        else:
            mark = db.DBox(die.right - depth, y - half, die.right, y + half)
        top.shapes(layers[key]).insert(mark)

# LEGEND
# One column to the right of the die, so that the tile keeps most of the width.
key_size = die.height() * 0.032
entries = [(key, f"{caption} ({len(drawn[key]):,})") for key, caption, _ in GROUPS]
entries.append(("bitslice", f"bit-slice registers ({len(drawn['bitslice'])})"))
if spare_groups_path:
    entries.append(("spare", f"spare cells ({len(drawn['spare'])})"))
entries += [
    ("other", f"buffers, other ({len(drawn['other']):,})"),
    ("ram_pin", f"sbuf_, surv_ pins ({len(ram_pins)})"),
    ("pin", f"other pins ({len(other_pins)})"),
    ("core", "core outline"),
]
key_x = die.right + 2 * key_size
legend_right = key_x
for number, (key, caption) in enumerate(entries):
    key_y = die.top - (0.8 + 1.75 * number) * key_size
    key_box = db.DBox(key_x, key_y - key_size / 2, key_x + key_size, key_y + key_size / 2)
    if key == "core":
        top.shapes(layers[key]).insert(frame(key_box))
    else:
        top.shapes(layers[key]).insert(key_box)
    caption_width = label(caption, key_size * 0.7, layers["legend"], db.DPoint(key_x + 1.4 * key_size, key_y))
    legend_right = max(legend_right, key_x + 1.4 * key_size + caption_width)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, fill, edge in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = edge
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = die.width() * 0.01
picture = db.DBox(die.left - margin, die.bottom - margin, legend_right + margin, die.top + margin)
height = round(width * picture.height() / picture.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, picture, False)
print(f"{png_path}: {width} x {height} px, "
      + ", ".join(f"{key} {len(drawn[key])}" for key, _, _ in GROUPS)
      + f", bit-slice {len(drawn['bitslice'])}, "
      + (f"spare {len(drawn['spare'])} in {group_count} groups, " if spare_groups_path else "")
      + f"grey {len(drawn['other'])}, "
      f"{registers} named cells, {passes} vote passes, {len(ram_pins)} RAM pins, {len(other_pins)} other pins")
