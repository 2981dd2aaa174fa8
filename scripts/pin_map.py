import os
import re
import sys
import textwrap

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
EDGES = ("west", "north", "east", "south")
LOW_END = {"west": ("south", "north"), "east": ("south", "north"),
           "north": ("west", "east"), "south": ("west", "east")}

def_path, rst_path = sys.argv[1:3]


def fail(message):
    print(f"pin_map: {def_path}: {message}", file=sys.stderr)
    sys.exit(1)


def coordinates(words):
    points = []
    for index, word in enumerate(words):
        if word != "(":
            continue
        x, y = words[index + 1], words[index + 2]
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return points


def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def microns(value):
    return f"{value / scale:.3f}"


# HEADER AND PINS
# Only the lines up to the end of PINS are read, since the nets and the
# special nets make up most of the file.
design = "the design"
scale = None
die_points = None
pin_count = None
statements = []
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            die_points = coordinates(words[1:-1])
        elif words[:1] == ["PINS"]:
            pin_count = int(words[1])
            break
    else:
        fail("no PINS section")
    if scale is None or not die_points:
        fail("no UNITS or DIEAREA before PINS")

    statement = []
    for line in handle:
        if line.startswith("END PINS"):
            break
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            statements.append(statement)
            statement = []
    else:
        fail("PINS has no end")
if len(statements) != pin_count:
    fail(f"PINS announces {pin_count} pins and holds {len(statements)}")

die_x1 = min(x for x, _ in die_points)
die_y1 = min(y for _, y in die_points)
die_x2 = max(x for x, _ in die_points)
die_y2 = max(y for _, y in die_points)

# PIN SHAPES
pins = []
for words in statements:
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if words[index - 1] != "+":
            index += 1
            continue
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            end = index + 1
            while words[end] not in ("+", ";"):
                end += 1
            if word in ("LAYER", "POLYGON"):
                port["shapes"].append((words[index + 1], coordinates(words[index + 2:end])))
            else:
                points = coordinates(words[index + 1:end - 1])
                port["place"] = (points[0], words[end - 1])
        index += 1

    for port in ports:
        if port["place"] is None:
            fail(f"pin {pin['name']} is not placed")
        (origin_x, origin_y), orientation = port["place"]
        for layer, points in port["shapes"]:
            moved = [orient(point, orientation) for point in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin["shapes"]:
        fail(f"pin {pin['name']} has no shape")
    pins.append(pin)

supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]

# EDGES
by_edge = {edge: [] for edge in EDGES}
for pin in signals:
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    edges = [edge for edge, touches in zip(EDGES, (x1 <= die_x1, y2 >= die_y2, x2 >= die_x2, y1 <= die_y1))
             if touches]
    if not edges:
        fail(f"pin {pin['name']} at ({microns(x1)}, {microns(y1)}) lies on no edge of the die")
    if len(edges) > 1:
        fail(f"pin {pin['name']} lies on the {' and '.join(edges)} edges")
    edge = edges[0]
    position = (y1 + y2) // 2 if edge in ("west", "east") else (x1 + x2) // 2
    layers = sorted({shape[0] for shape in pin["shapes"]})
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
    base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
    by_edge[edge].append({"name": pin["name"], "base": base, "bit": bit, "position": position,
                          "layer": ", ".join(layers), "direction": DIRECTIONS.get(pin["direction"], pin["direction"])})

# PORT GROUPS
# A group is a run of neighbouring pins of one bus, direction and layer whose
# bits count up or down by one.
groups = {edge: [] for edge in EDGES}
for edge in EDGES:
    current = None
    for pin in sorted(by_edge[edge], key=lambda pin: (pin["position"], pin["name"])):
        if current is not None and pin["bit"] is not None and current[-1]["bit"] is not None \
                and (pin["base"], pin["direction"], pin["layer"]) \
                == (current[-1]["base"], current[-1]["direction"], current[-1]["layer"]):
            step = pin["bit"] - current[-1]["bit"]
            if step in (1, -1) and (len(current) == 1 or step == current[1]["bit"] - current[0]["bit"]):
                current.append(pin)
                continue
        current = [pin]
        groups[edge].append(current)


def group_row(edge, group):
    first, last = group[0], group[-1]
    if len(group) == 1:
        port = first["name"]
        low_end = ""
    else:
        port = f"{first['base']}[{max(first['bit'], last['bit'])}:{min(first['bit'], last['bit'])}]"
        low_end = LOW_END[edge][0] if first["bit"] < last["bit"] else LOW_END[edge][1]
    steps = sorted({second["position"] - first["position"] for first, second in zip(group, group[1:])})
    if not steps:
        pitch = ""
    elif len(steps) == 1:
        pitch = microns(steps[0])
    else:
        pitch = f"{microns(steps[0])} to {microns(steps[-1])}"
    span = microns(first["position"]) if len(group) == 1 \
        else f"{microns(first['position'])} to {microns(last['position'])}"
    return [f"``{port}``", first["direction"], first["layer"], str(len(group)), span, pitch, low_end]


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# SUPPLY
# Straps are described by their centres across the strap direction. Centres
# closer than one and a half times the smallest spacing form a group.
def supply_row(pin, layer):
    shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
    vertical = all(y2 - y1 >= x2 - x1 for _, x1, y1, x2, y2 in shapes)
    across = "x" if vertical else "y"
    along = "y" if vertical else "x"
    widths = sorted({(x2 - x1) if vertical else (y2 - y1) for _, x1, y1, x2, y2 in shapes})
    start = min(shape[2] if vertical else shape[1] for shape in shapes)
    end = max(shape[4] if vertical else shape[3] for shape in shapes)
    centres = sorted({(x1 + x2) // 2 if vertical else (y1 + y2) // 2 for _, x1, y1, x2, y2 in shapes})
    span = f"{along} {microns(start)} to {microns(end)}"

    clusters = [[centres[0]]]
    spacing = min((second - first for first, second in zip(centres, centres[1:])), default=0)
    for centre in centres[1:]:
        if centre - clusters[-1][-1] > 1.5 * spacing:
            clusters.append([])
        clusters[-1].append(centre)
    middles = [sum(cluster) // len(cluster) for cluster in clusters]
    group_steps = {second - first for first, second in zip(middles, middles[1:])}
    sizes = {len(cluster) for cluster in clusters}
    if len(clusters) > 1 and len(group_steps) == 1 and len(sizes) == 1:
        size = len(clusters[0])
        place = f"{len(clusters)} groups of {size}"
        if size > 1:
            place += f" straps {microns(spacing)} apart"
        place += f", centres at {across} {microns(middles[0])} + {microns(group_steps.pop())} k"
    elif len(centres) > 1 and len({second - first for first, second in zip(centres, centres[1:])}) == 1:
        place = f"every {microns(spacing)} from {across} {microns(centres[0])}"
    else:
        place = f"at {across} " + ", ".join(microns(centre) for centre in centres)
    width = microns(widths[0]) if len(widths) == 1 else f"{microns(widths[0])} to {microns(widths[-1])}"
    return [pin["name"], layer, str(len(shapes)), width, "north-south" if vertical else "east-west", span, place]


# DOCUMENT
lines = [
    ".. Written by scripts/pin_map.py from the top's final DEF. Run",
    "   make doc/pin_map.rst after a new layout instead of editing this file.",
    "",
    f"Pin map of {design}",
    "=" * len(f"Pin map of {design}"),
    "",
    *textwrap.wrap(
        f"``{design}`` is {microns(die_x2 - die_x1)} x {microns(die_y2 - die_y1)} um with its origin at the "
        f"southwest corner of the die. It has {len(signals)} signal pins on its edges and "
        f"{len(supply)} supply pins. Positions are pin centres in um, y on the west and east "
        "edges and x on the north and south edges. A bus whose bits stand side by side in order is one "
        "row, and its last column gives the end at which the lowest bit stands.", 78),
]
header = ["Port", "Dir", "Layer", "Pins", "Span (um)", "Pitch (um)", "Lowest bit"]
for edge in EDGES:
    title = f"{edge.capitalize()} edge"
    lines += ["", title, "-" * len(title), ""]
    if not groups[edge]:
        lines.append(f"The {edge} edge has no pins.")
        continue
    layers = sorted({pin["layer"] for pin in by_edge[edge]})
    layer_text = layers[0] if len(layers) == 1 else ", ".join(layers[:-1]) + " and " + layers[-1]
    lines += [f"The {edge} edge holds {len(by_edge[edge])} pins on {layer_text}.", ""]
    lines += table(header, [group_row(edge, group) for group in groups[edge]])

lines += ["", "Supply", "------", ""]
if supply:
    rows = [supply_row(pin, layer) for pin in sorted(supply, key=lambda pin: pin["name"])
            for layer in sorted({shape[0] for shape in pin["shapes"]})]
    lines += ["Each supply pin is a set of straps, as below.", ""]
    lines += table(["Net", "Layer", "Straps", "Width (um)", "Direction", "Span (um)", "Place (um)"], rows)
else:
    lines.append("The DEF has no supply pins.")

with open(rst_path + ".new", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(rst_path + ".new", rst_path)
print(f"{rst_path}: {len(signals)} signal pins in "
      f"{sum(len(groups[edge]) for edge in EDGES)} groups, {len(supply)} supply pins")
