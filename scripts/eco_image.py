import math
import os
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

TILE = "mlse_tile"
SAMPLE_RAM = "fakeram7_64x256"
SURVIVOR_RAM = "fakeram7_256x32"
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}

# Changed cells closer than LINK join one cluster, and the largest clusters
# get an inset each.
LINK = 15.0
INSETS = 3
MARGIN = 3.0
SMALLEST_WINDOW = 10.0
NARROWEST_WINDOW = 0.5
WIDEST_WINDOW = 1.8

released_path = os.environ["ECO_IMAGE_RELEASED_DEF"]
eco_path = os.environ["ECO_IMAGE_ECO_DEF"]
lef_paths = os.environ["ECO_IMAGE_LEFS"].split()
png_path = os.environ["ECO_IMAGE_PNG"]
width = int(os.environ.get("ECO_IMAGE_WIDTH", "1200"))


def fail(message):
    print(f"eco_image: {message}", file=sys.stderr)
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


def kind_of(def_path, master):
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
# Each DEF is read line by line and left at the end of COMPONENTS, because
# the top's final DEF is over 100 MB, most of it wires. Filler, decap and tap
# cells are skipped, since the ECO replaces the fillers where it places cells.
def read_components(def_path):
    scale = None
    die = None
    components = {}
    kinds = {}
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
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
                kinds[master] = kind_of(def_path, master)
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
            orientation = words[index + 5]
            size_x, size_y = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box = db.DBox(x, y, x + size_x, y + size_y)
            components[words[1]] = (kind, master, orientation, box)
        else:
            fail(f"{def_path}: COMPONENTS has no end")
    return db.DBox(*[value / scale for value in die]), components


die, released = read_components(released_path)
eco_die, eco = read_components(eco_path)
if eco_die != die:
    fail(f"{eco_path}: die {eco_die} differs from {die} in {released_path}")

# CHANGES
macros = {name: entry for name, entry in released.items() if entry[0] != "cell"}
for name, entry in eco.items():
    if entry[0] != "cell" and macros.get(name) != entry:
        fail(f"{eco_path}: macro {name} differs from {released_path}")
if len(macros) != sum(1 for entry in eco.values() if entry[0] != "cell"):
    fail(f"{eco_path}: has other macros than {released_path}")

kept = []
added = []
removed = []
moved = []
for name, (kind, master, orientation, box) in released.items():
    if kind != "cell":
        continue
    if name not in eco:
        removed.append((name, box))
    elif eco[name][1:] != (master, orientation, box):
        moved.append((name, eco[name][3]))
    else:
        kept.append(box)
for name, (kind, master, orientation, box) in eco.items():
    if kind == "cell" and name not in released:
        added.append((name, box))
if not added and not removed and not moved:
    fail(f"{released_path} and {eco_path} hold the same standard cells at the same places")

# CLUSTERS
changes = ([("added", name, box) for name, box in added] + [("moved", name, box) for name, box in moved]
           + [("removed", name, box) for name, box in removed])
parents = list(range(len(changes)))


def root(index):
    while parents[index] != index:
        parents[index] = parents[parents[index]]
        index = parents[index]
    return index


# Cells are sorted into squares of LINK, so each is compared only with the
# cells of its own and the eight squares round it.
centres = [box.center() for _, _, box in changes]
squares = {}
for index, centre in enumerate(centres):
    squares.setdefault((math.floor(centre.x / LINK), math.floor(centre.y / LINK)), []).append(index)
for (column, row), indices in squares.items():
    neighbours = [other for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                  for other in squares.get((column + step_x, row + step_y), [])]
    for first in indices:
        for second in neighbours:
            if second > first and centres[first].distance(centres[second]) <= LINK:
                parents[root(first)] = root(second)

members = {}
for index in range(len(changes)):
    members.setdefault(root(index), []).append(changes[index])
clusters = sorted(members.values(), key=len, reverse=True)
chosen = [cluster for cluster in clusters[:INSETS] if len(cluster) > 1] or clusters[:1]


def place_name(centre):
    across = (centre.x - die.left) / die.width()
    up = (centre.y - die.bottom) / die.height()
    side = "west" if across < 0.2 else "east" if across > 0.8 else ""
    end = "south" if up < 0.2 else "north" if up > 0.8 else ""
    if side and end:
        return f"{end}{side} corner"
    if side or end:
        return f"{side or end} edge"
    return "die centre"


def inside_die(centre, window_width, window_height):
    window_width = min(window_width, die.width())
    window_height = min(window_height, die.height())
    x = min(max(centre.x, die.left + window_width / 2), die.right - window_width / 2)
    y = min(max(centre.y, die.bottom + window_height / 2), die.top - window_height / 2)
    return db.DBox(x - window_width / 2, y - window_height / 2, x + window_width / 2, y + window_height / 2)


insets = []
for cluster in chosen:
    window = db.DBox()
    for _, _, box in cluster:
        window += box
    window = window.enlarged(MARGIN, MARGIN)
    window_width = max(window.width(), SMALLEST_WINDOW, window.height() * NARROWEST_WINDOW)
    window_height = max(window.height(), SMALLEST_WINDOW, window_width / WIDEST_WINDOW)
    window = inside_die(window.center(), window_width, window_height)
    modules = Counter(name.split(".")[0] for _, name, _ in cluster if "." in name)
    insets.append({
        "window": window,
        "place": place_name(window.center()),
        "modules": [module for module, _ in modules.most_common()],
        "added": sum(1 for change, _, _ in cluster if change == "added"),
        "removed": sum(1 for change, _, _ in cluster if change == "removed"),
        "moved": sum(1 for change, _, _ in cluster if change == "moved"),
    })
insets.sort(key=lambda inset: (int(3 * (inset["window"].center().x - die.left) / die.width()),
                               -inset["window"].center().y))

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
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


# Layer numbers are made up. Each one gets its colour and fill below (pattern
# 0 is solid, 1 is hollow), and a layer later in the list is drawn over the
# ones before it.
styles = [
    ("die", 0xfcfcfc, 0x404040, 0),
    ("tile", 0xffffff, 0x5a7fb8, 1),
    ("sample", 0xffffff, 0xc07a30, 1),
    ("survivor", 0xffffff, 0x3f8f3f, 1),
    ("kept", 0xd4d4d4, 0xd4d4d4, 0),
    ("outline", 0xffffff, 0x9a9a9a, 1),
    ("removed", 0x1f7ad6, 0x0b4f96, 0),
    ("added", 0xe8261e, 0x9a0d08, 0),
    ("window", 0xffffff, 0x101010, 1),
    ("label", 0x8090b0, 0x8090b0, 0),
    ("legend", 0x202020, 0x202020, 0),
]
layers = {name: layout.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(styles)}

# Whole die
top.shapes(layers["die"]).insert(die)
for name, (kind, _, _, box) in macros.items():
    top.shapes(layers[kind]).insert(box)
    number = name.rsplit("_", 1)[-1]
    if kind == "tile" and number.isdigit():
        label(number, min(box.width(), box.height()) * 0.18, layers["label"], centre=box.center())


# A cell is 0.27 um tall, under a pixel at this width, so each one is drawn
# as a mark of at least the given size round its centre.
def mark(box, size, layer):
    half_x = max(box.width(), size) / 2
    half_y = max(box.height(), size) / 2
    centre = box.center()
    top.shapes(layer).insert(db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y))


for box in kept:
    mark(box, 0.9, layers["kept"])
for _, box in removed:
    mark(box, 2.7, layers["removed"])
for _, box in added + moved:
    mark(box, 2.7, layers["added"])

key_size = die.height() * 0.04
for letter, inset in zip("ABC", insets):
    window = inset["window"]
    top.shapes(layers["window"]).insert(window)
    letter_x = window.left - key_size * 0.7 if window.left - die.left > 2 * key_size else window.right + key_size * 0.7
    label(letter, key_size * 0.9, layers["legend"], centre=db.DPoint(letter_x, window.top - key_size * 0.5))

# Insets
# Every inset gets the same height in the picture, so the windows are drawn
# at different scales, each with its own scale bar.
# Where the row is less wide than the die, the width left over widens every
# window by the same share, so that the narrow windows show more of their
# surroundings.
gap = die.width() * 0.02
row_width = die.width() - gap * (len(insets) - 1)
aspects = [inset["window"].width() / inset["window"].height() for inset in insets]
panel_height = min(row_width / sum(aspects), die.height() * 0.75)
spare = (row_width - panel_height * sum(aspects)) / len(insets)
for inset in insets:
    window = inset["window"]
    inset["window"] = inside_die(window.center(), window.width() + spare * window.height() / panel_height,
                                 window.height())
aspects = [inset["window"].width() / inset["window"].height() for inset in insets]
panel_left = die.center().x - (panel_height * sum(aspects) + gap * (len(insets) - 1)) / 2
panel_top = die.bottom - 1.6 * key_size
scale_steps = [0.5, 1, 2, 5, 10, 20, 50, 100]


def caption_lines(letter, inset):
    window = inset["window"]
    lines = [f"{letter}  {inset['place']}", ", ".join(inset["modules"]),
             f"{inset['added']} added, {inset['removed']} removed"
             + (f", {inset['moved']} moved" if inset["moved"] else ""),
             f"window {window.width():.0f} x {window.height():.0f} um"]
    return [line for line in lines if line]


# Captions shrink together until the longest line fits under its panel.
caption_size = key_size * 0.62
for letter, inset, aspect in zip("ABC", insets, aspects):
    for line in caption_lines(letter, inset):
        line_width = text.text(line, layout.dbu, caption_size / text.dheight()).bbox().width() * layout.dbu
        caption_size *= min(1.0, (panel_height * aspect + 0.5 * gap) / line_width)

for letter, inset, aspect in zip("ABC", insets, aspects):
    window = inset["window"]
    magnification = panel_height / window.height()
    panel = db.DBox(panel_left, panel_top - panel_height, panel_left + panel_height * aspect, panel_top)
    place = db.DCplxTrans(magnification, 0, False, db.DVector(panel.left - magnification * window.left,
                                                             panel.bottom - magnification * window.bottom))
    top.shapes(layers["die"]).insert(panel)
    for kind, _, _, box in macros.values():
        clipped = box & window
        if not clipped.empty() and clipped.area() > 0:
            top.shapes(layers[kind]).insert(clipped.transformed(place))
    for layer, boxes in (("outline", kept), ("removed", [box for _, box in removed]),
                         ("added", [box for _, box in added + moved])):
        for box in boxes:
            clipped = box & window
            if not clipped.empty() and clipped.area() > 0:
                top.shapes(layers[layer]).insert(clipped.transformed(place))
    top.shapes(layers["window"]).insert(panel)

    # Caption and scale bar
    line_y = panel.bottom - 1.0 * caption_size
    for line in caption_lines(letter, inset):
        label(line, caption_size, layers["legend"], left=db.DPoint(panel.left, line_y))
        line_y -= 1.6 * caption_size
    bar = [step for step in scale_steps if step <= window.width() / 3][-1]
    bar_length = bar * magnification
    top.shapes(layers["legend"]).insert(db.DBox(panel.left, line_y - caption_size * 0.2,
                                                panel.left + bar_length, line_y + caption_size * 0.2))
    label(f"{bar:g} um", caption_size, layers["legend"],
          left=db.DPoint(panel.left + bar_length + caption_size * 0.6, line_y))
    inset["bottom"] = line_y
    panel_left = panel.right + gap

# LEGEND
entries = [
    ("added", f"added by the ECO ({len(added):,})"),
    ("removed", f"removed by the ECO, at the released place ({len(removed):,})"),
    ("kept", f"released cells, outlines in the insets ({len(kept):,})"),
    ("tile", f"tiles {TILE} and RAMs, outlines ({sum(1 for entry in macros.values() if entry[0] == 'tile')} and "
             f"{sum(1 for entry in macros.values() if entry[0] != 'tile')})"),
]
if moved:
    entries.insert(1, ("added", f"moved by the ECO, at the new place ({len(moved):,})"))
legend_top = min(inset["bottom"] for inset in insets) - 1.6 * key_size
for number, (kind, caption) in enumerate(entries):
    key_x = die.left + (number % 2) * die.width() / 2
    key_y = legend_top - 1.7 * (number // 2) * key_size
    top.shapes(layers[kind]).insert(db.DBox(key_x, key_y - key_size / 2, key_x + key_size, key_y + key_size / 2))
    label(caption, key_size * 0.6, layers["legend"], left=db.DPoint(key_x + 1.5 * key_size, key_y))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

# The view makes default properties with hatched fills for every layer, which
# would show through the hollow layers, so they are cleared first.
view.clear_layers()
for name, fill, frame, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = die.width() * 0.01
picture = db.DBox(die.left - margin, key_y - 1.2 * key_size, die.right + margin, die.top + margin)
height = round(width * picture.height() / picture.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, picture, False)

summary = ", ".join(f"{letter} {inset['place']} {inset['window'].width():.1f} x {inset['window'].height():.1f} um "
                    f"({inset['added']} added, {inset['removed']} removed)" for letter, inset in zip("ABC", insets))
print(f"{png_path}: {width} x {height} px, {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
      f"{len(kept)} released cells kept, {len(clusters)} clusters, insets {summary}")
