import os
import sys

import klayout.db as db
import klayout.lay as lay

from spare_cells import SPARE, group_faults, read_groups

TILE = "mlse_tile"
SAMPLE_RAM = "fakeram7_64x256"
SURVIVOR_RAM = "fakeram7_256x32"
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

def_path = os.environ["OVERVIEW_DEF"]
lef_paths = os.environ["OVERVIEW_LEFS"].split()
png_path = os.environ["OVERVIEW_PNG"]
width = int(os.environ.get("OVERVIEW_WIDTH", "1200"))
spare_groups_path = os.environ.get("OVERVIEW_SPARE_GROUPS")


def fail(message):
    print(f"overview_image: {message}", file=sys.stderr)
    sys.exit(1)


# MASTERS
sizes = {}
classes = {}
for path in lef_paths:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro not in classes:
                classes[macro] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None


def kind_of(master):
    if master not in sizes:
        fail(f"{def_path}: no size for master {master} in {' '.join(lef_paths)}")
    if master == TILE:
        return "tile"
    if master == SAMPLE_RAM:
        return "sample"
    if master == SURVIVOR_RAM:
        return "survivor"
    kind = classes.get(master, [])
    if kind[:1] == ["BLOCK"]:
        fail(f"{def_path}: macro {master} is neither the tile nor one of the two RAMs")
    if SKIPPED_CLASSES.intersection(kind[1:]):
        return None
    return "cell"


# COMPONENTS
# The DEF is read line by line and left at the end of COMPONENTS, because the
# top's final DEF is over 100 MB, most of it wires.
scale = None
die = None
boxes = {"tile": [], "sample": [], "survivor": [], "cell": [], "spare": []}
names = []
spare_names = []
kinds = {}
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
            die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
        elif words[:1] == ["COMPONENTS"]:
            break
    else:
        fail(f"{def_path}: no COMPONENTS section")
    if scale is None or die is None:
        fail(f"{def_path}: no UNITS or DIEAREA before COMPONENTS")

    statement = []
    for line in handle:
        if line.startswith("END COMPONENTS"):
            break
        statement.extend(line.split())
        if not statement or statement[-1] != ";":
            continue
        words, statement = statement, []
        master = words[2]
        if master not in kinds:
            kinds[master] = kind_of(master)
        kind = kinds[master]
        if kind is None:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                break
        else:
            fail(f"{def_path}: {words[1]} ({master}) is not placed")
        x = int(words[index + 2]) / scale
        y = int(words[index + 3]) / scale
        size_x, size_y = sizes[master]
        if words[index + 5] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if spare_groups_path and kind == "cell" and words[1].startswith("spare_"):
            kind = "spare"
            spare_names.append(words[1].replace("\\", ""))
        boxes[kind].append(db.DBox(x, y, x + size_x, y + size_y))
        if kind == "tile":
            names.append(words[1])
    else:
        fail(f"{def_path}: COMPONENTS has no end")

die = db.DBox(*[value / scale for value in die])
if not boxes["tile"]:
    fail(f"{def_path}: no {TILE} instance")
if not boxes["sample"] or not boxes["survivor"]:
    fail(f"{def_path}: no {SAMPLE_RAM} or no {SURVIVOR_RAM} instance")

# SPARE CELLS
# Every group that the floorplan wrote must be in the DEF with all its cells.
if spare_groups_path:
    faults = group_faults(spare_names, spare_groups_path)
    if faults:
        fail(f"{def_path}: " + f"\n{def_path}: ".join(faults))
    group_count = len(read_groups(spare_groups_path))

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("overview")
text = db.TextGenerator.default_generator()


def label(string, height, layer, centre=None, left=None):
    region = text.text(string, layout.dbu, height / text.dheight())
    bounds = region.bbox()
    if centre is not None:
        shift = db.Vector(round(centre.x / layout.dbu) - bounds.center().x,
                          round(centre.y / layout.dbu) - bounds.center().y)
    else:
        shift = db.Vector(round(left.x / layout.dbu) - bounds.left,
                          round(left.y / layout.dbu) - bounds.center().y)
    top.shapes(layer).insert(region.moved(shift))
    return bounds.width() * layout.dbu


# Layer numbers are made up. Each one gets its colour below, and a layer
# later in the list is drawn over the ones before it.
styles = [
    ("die", 0xf8f8f8, 0x404040),
    ("tile", 0xb8cfee, 0x3c5f96),
    ("sample", 0xf5b060, 0xa0601a),
    ("survivor", 0x8cc88c, 0x2f7a2f),
    ("cell", 0xc02060, 0xc02060),
    ("label", 0x203060, 0x203060),
    ("legend", 0x202020, 0x202020),
]
if spare_groups_path:
    styles.insert(5, ("spare", 0x009a00, 0x009a00))
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(styles)}

top.shapes(layers["die"]).insert(die)
for kind in ("tile", "sample", "survivor"):
    for box in boxes[kind]:
        top.shapes(layers[kind]).insert(box)

# A cell is 0.27 um tall, under a pixel at this width, so each one is drawn
# as a mark of at least 0.9 um round its centre.
mark = 0.9
for kind in ("cell", "spare"):
    for box in boxes[kind]:
        half_x = max(box.width(), mark) / 2
        half_y = max(box.height(), mark) / 2
        centre = box.center()
        top.shapes(layers[kind]).insert(db.DBox(centre.x - half_x, centre.y - half_y,
                                                centre.x + half_x, centre.y + half_y))

# A spare group is only a few pixels across, so each one is also ringed.
spare_groups = {}
for name, box in zip(spare_names, boxes["spare"]):
    group = SPARE.match(name).group(1)
    spare_groups[group] = spare_groups[group] + box if group in spare_groups else box
for box in spare_groups.values():
    ring = db.DPolygon(box.enlarged(4.0, 4.0))
    ring.insert_hole(box.enlarged(3.0, 3.0))
    top.shapes(layers["spare"]).insert(ring)

# Instance numbers, where the instance name ends in one
for name, box in zip(names, boxes["tile"]):
    number = name.rsplit("_", 1)[-1]
    if number.isdigit():
        label(number, min(box.width(), box.height()) * 0.22, layers["label"], centre=box.center())

# LEGEND
# Two rows of two keys below the die, so that the captions stay legible when
# the picture is shown at about half its width.
key_size = die.height() * 0.04
entries = [
    ("tile", f"tile {TILE} ({len(boxes['tile'])})"),
    ("sample", f"sample RAM {SAMPLE_RAM} ({len(boxes['sample'])})"),
    ("survivor", f"survivor RAM {SURVIVOR_RAM} ({len(boxes['survivor'])})"),
    ("cell", f"top standard cells ({len(boxes['cell']):,})"),
]
columns = 2
caption_height = key_size * 0.75

# The spare key makes a third column rather than a third row, so that the
# picture keeps its height. The captions shrink as far as the widest needs.
if spare_groups_path:
    entries.append(("spare", f"spare cells ({len(boxes['spare'])})"))
    columns = 3
    widest = max(text.text(caption, layout.dbu, 1 / text.dheight()).bbox().width() * layout.dbu
                 for _, caption in entries)
    caption_height = min(caption_height, (die.width() / columns - 2.5 * key_size) / widest)

for number, (kind, caption) in enumerate(entries):
    key_x = die.left + (number % columns) * die.width() / columns
    key_y = die.bottom - (1.8 + 1.7 * (number // columns)) * key_size
    top.shapes(layers[kind]).insert(db.DBox(key_x, key_y - key_size / 2, key_x + key_size, key_y + key_size / 2))
    label(caption, caption_height, layers["legend"], left=db.DPoint(key_x + 1.5 * key_size, key_y))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = die.width() * 0.01
picture = db.DBox(die.left - margin, key_y - 1.2 * key_size, die.right + margin, die.top + margin)
height = round(width * picture.height() / picture.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, picture, False)
print(f"{png_path}: {width} x {height} px, {len(boxes['tile'])} tiles, {len(boxes['sample'])} sample RAMs, "
      f"{len(boxes['survivor'])} survivor RAMs, {len(boxes['cell'])} standard cells"
      + (f", {len(boxes['spare'])} spare cells in {group_count} groups" if spare_groups_path else ""))
