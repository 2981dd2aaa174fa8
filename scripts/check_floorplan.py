#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

# TARGETS
TILE_UTILIZATION = (57.0, 59.0)          # percent, synthesized cells over the core
TOP_RATIO = (1.9, 2.1)                   # die width over height
MAX_CHANNEL_UM = 12.0
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}   # R0, R180, MY, MX
TILE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_LAYERS = TILE_LAYERS + ["M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}
TILE_CHAINS = 8
TOP_CHAINS = 9
CLOCK_PIN_SLACK_UM = 1.0                 # tile clock pin from the middle of the inner edge
CLOCK_ENTRY_UM = 10.0                    # top clock and reset pins from the southwest corner
PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER", "CORE ANTENNACELL"}
FLOPS = re.compile(r"(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"(^|[./\\])spare_")    # spare-cell groups, by instance name

ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                     "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# READERS
def read_lef_sizes(paths):
    """Size and class of every macro and site in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), "SITE")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)),
                                 kind.group(1) if kind else "")
    return masters


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.components = {}
        self.unplaced = 0
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", self.section(text, "COMPONENTS")):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                x, y, orientation = place.groups()
                self.components[name] = (master, int(x) / self.scale, int(y) / self.scale, orientation)
            else:
                self.components[name] = (master, None, None, None)
                self.unplaced += 1
        self.pins = {}
        for block in self.section(text, "PINS").split(";\n"):
            name = re.search(r"^\s*-\s+(\S+)", block)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            special = "+ SPECIAL" in block or "+ USE POWER" in block or "+ USE GROUND" in block
            if name and not special:
                self.pins[name.group(1)] = (
                    layer.group(1) if layer else None,
                    (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                 text, re.M):
            site, x, y, count, step = match.groups()
            self.rows.append((site, int(x) / self.scale, int(y) / self.scale, int(count) * int(step) / self.scale))
        self.blockages = []
        for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.scale for value in match.groups()))
        self.special_layers = {}
        for block in re.split(r"\n\s*-\s+", self.section(text, "SPECIALNETS")):
            name = block.split()[0] if block.split() else ""
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", block))
            if name:
                self.special_layers.setdefault(name, set()).update(layers)
        self.nets = {}
        self.net_layers = {}
        for block in re.split(r"\n\s*-\s+", self.section(text, "NETS")):
            words = block.split()
            if not words:
                continue
            name = words[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", block))

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        end = text.find(f"END {name}", start)
        return text[start:end] if start >= 0 and end >= 0 else ""

    def box(self, name, masters):
        master, x, y, orientation = self.components[name]
        width, height, _ = masters[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def settings(root, level, name):
    result = subprocess.run(["tclsh", "flow/common/files.tcl", level, name], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"flow setting {name} of {level}: {result.stderr.strip()}")
    return result.stdout.split()


# SCAN CHAINS
SCAN_BUFFER_DEPTH = 64                   # buffers and inverters that repair may put into a chain link


def scan_through(master, pin):
    """The pin by which a chain leaves a cell that it enters at this pin."""
    if master.startswith("SDFH") and pin == "SI":
        return "QN"
    if master == "mlse_tile":
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        return f"scan_out[{match.group(1)}]" if match else None
    return None


def trace_chains(layout, chains):
    """Follows each scan_in[c] through its chain to a port, as a list of instances.
    A link may pass through buffers and inverters that repair added."""
    by_pin = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net

    def next_link(net, start_port):
        frontier = [net]
        for _ in range(SCAN_BUFFER_DEPTH + 1):
            following = []
            for current in frontier:
                for instance, pin in layout.nets.get(current, []):
                    if instance == "PIN":
                        if pin != start_port and pin.startswith("scan_out"):
                            return ("PIN", pin)
                        continue
                    master = layout.components.get(instance, ("",))[0]
                    output = scan_through(master, pin)
                    if output is not None:
                        return (instance, output)
                    if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                        following.append(by_pin.get((instance, "Y")))
            frontier = [net for net in following if net]
        return None

    results = {}
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = by_pin.get(("PIN", port))
        path, seen, end = [], set(), None
        while net is not None and net not in seen:
            seen.add(net)
            link = next_link(net, port)
            if link is None:
                break
            if link[0] == "PIN":
                end = link[1]
                break
            path.append(link[0])
            net = by_pin.get(link)
        results[chain] = (path, end)
    return results


# FLOPS OFF THE CHAINS
# Spare flops are on no chain by design. They are listed with the source of
# their clock pin, and any other flop on no chain fails.
def clock_source(layout, by_pin, instance):
    net = by_pin.get((instance, "CLK"))
    if net is None:
        return "unconnected"
    for other, _ in layout.nets.get(net, []):
        master = layout.components.get(other, ("",))[0]
        if master.startswith(("TIELO", "TIEHI")):
            return f"tied {'low' if master.startswith('TIELO') else 'high'} by {other}"
    return f"on net {net}"


def check_unchained(report, layout, chained):
    flops = [name for name, (master, _, _, _) in layout.components.items() if FLOPS.match(master)]
    off = [name for name in flops if name not in chained]
    spare = [name for name in off if SPARE.search(name)]
    missing = [name for name in off if not SPARE.search(name)]
    text = f"{len(flops)} flops, {len(missing)} on no chain" + (f", such as {missing[0]}" if missing else "")
    if spare:
        text += f", besides {len(spare)} spare flops on none"
    report.item(not missing, text)
    if spare:
        by_pin = {(instance, pin): net for net, connections in layout.nets.items() for instance, pin in connections}
        for name in spare[:10]:
            print(f"       spare {name}: on no chain, clock {clock_source(layout, by_pin, name)}")
        if len(spare) > 10:
            print(f"       and {len(spare) - 10} more spare flops")


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1


def check_tile(report, root, level, floorplan, placed, masters):
    print(f"tile: {placed.path}")
    core = sum(length * masters[site][1] for site, _, _, length in floorplan.rows)
    cells = sum(masters[master][0] * masters[master][1]
                for master, _, _, _ in floorplan.components.values()
                if masters[master][2] not in PHYSICAL_CLASSES)
    utilization = 100.0 * cells / core if core else 0.0
    report.item(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1],
                f"utilization {utilization:.2f}% of a {core:.1f} um2 core when the outline is set "
                f"(target {TILE_UTILIZATION[0]} to {TILE_UTILIZATION[1]})")
    placed_core = sum(length * masters[site][1] for site, _, _, length in placed.rows)
    placed_cells = sum(masters[master][0] * masters[master][1]
                       for master, _, _, _ in placed.components.values()
                       if masters[master][2] not in PHYSICAL_CLASSES)
    print(f"       placed utilization {100.0 * placed_cells / placed_core:.2f}% with the repair buffers")
    report.item(placed.unplaced == 0, f"{placed.unplaced} unplaced cells")

    width, height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    outer = re.compile(r"(smp_|tbl_|sbuf_|surv_|scan_|rst_n)")
    inner = re.compile(r"(dec_|clk$)")
    wrong = []
    for name, (layer, place) in placed.pins.items():
        if place is None:
            wrong.append(f"{name} unplaced")
        elif outer.match(name) and abs(place[1] - placed.die[3]) > 0.5:
            wrong.append(f"{name} not on the outer (north) edge")
        elif inner.match(name) and abs(place[1] - placed.die[1]) > 0.5:
            wrong.append(f"{name} not on the inner (south) edge")
    report.item(not wrong, f"pin sides of {len(placed.pins)} ports" + (f": {wrong[:5]}" if wrong else ""))
    clock = placed.pins.get("clk", (None, None))[1]
    report.item(clock is not None and abs(clock[0] - width / 2) <= CLOCK_PIN_SLACK_UM,
                f"clock pin at x = {clock[0] if clock else float('nan'):.3f} um, middle {width / 2:.3f} um")

    pin_layers = {layer for layer, _ in placed.pins.values() if layer}
    report.item(pin_layers <= set(TILE_LAYERS), f"pin layers {sorted(pin_layers)} within M1 to M6")
    supply_layers = set().union(*[layers for net, layers in placed.special_layers.items()]) \
        if placed.special_layers else set()
    report.item(supply_layers <= set(TILE_LAYERS), f"supply layers {sorted(supply_layers)} within M1 to M6")
    signal_layers = set().union(*placed.net_layers.values()) if placed.net_layers else set()
    report.item(signal_layers <= set(TILE_LAYERS), f"signal wiring on {sorted(signal_layers) or 'no layer yet'}")
    low, high = settings(root, level, "min_routing_layer"), settings(root, level, "max_routing_layer")
    report.item(high == ["M6"] and low[0] in TILE_LAYERS, f"flow routes the tile on {low[0]} to {high[0]}")
    flow_pins = settings(root, level, "pin_layers")
    report.item(set(flow_pins) <= set(TILE_LAYERS), f"flow pin layers {flow_pins}")

    chains = trace_chains(placed, TILE_CHAINS)
    chained = set()
    for chain, (path, end) in chains.items():
        chained.update(path)
        report.item(end == f"scan_out[{chain}]" and path,
                    f"chain {chain}: {len(path)} cells from scan_in[{chain}] to {end}")
    check_unchained(report, placed, chained)


def check_top(report, root, level, layout, masters):
    print(f"top: {layout.path}")
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    ratio = width / height
    report.item(TOP_RATIO[0] <= ratio <= TOP_RATIO[1],
                f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f} (target {TOP_RATIO[0]} to {TOP_RATIO[1]})")

    macros = {name: value for name, value in layout.components.items()
              if masters.get(value[0], (0, 0, ""))[2].startswith("BLOCK")}
    bad = [f"{name} {ORIENTATION_NAMES.get(value[3], value[3])}" for name, value in macros.items()
           if value[3] not in ALLOWED_ORIENTATIONS]
    report.item(not bad, f"{len(macros)} macros in R0, R180, MX or MY" + (f": {bad[:4]}" if bad else ""))

    tiles = {name: layout.box(name, masters) for name, value in macros.items() if value[0] == "mlse_tile"}
    report.item(len(tiles) == 16, f"{len(tiles)} tiles")
    number = {name: int(re.search(r"(\d+)$", name).group(1)) for name in tiles}
    middle = (layout.die[1] + layout.die[3]) / 2
    rows = {0: [], 1: []}
    for name, box in tiles.items():
        rows[0 if box[1] > middle else 1].append((box[0], name))
    order_ok = True
    for row, members in rows.items():
        names = [name for _, name in sorted(members)]
        expected = [2 * column + row for column in range(len(names))]
        if [number[name] for name in names] != expected:
            order_ok = False
        for name in names:
            want = "N" if row == 0 else "FS"
            if layout.components[name][3] != want:
                order_ok = False
    report.item(order_ok, "even tiles in row 0 (north, R0) and odd tiles in row 1 (south, MX), west to east")

    channels = []
    for row, members in rows.items():
        boxes = [tiles[name] for _, name in sorted(members)]
        for left, right in zip(boxes, boxes[1:]):
            channels.append(right[0] - left[2])
    for north, south in zip(sorted(rows[0]), sorted(rows[1])):
        channels.append(tiles[north[1]][1] - tiles[south[1]][3])
    report.item(channels and max(channels) <= MAX_CHANNEL_UM and min(channels) >= 0,
                f"{len(channels)} channels between tiles, {min(channels):.3f} to {max(channels):.3f} um "
                f"(at most {MAX_CHANNEL_UM})")

    # RAMs beside the outer edge of their tile, pins toward the gap. Repair may
    # have put buffers between the tile's enable pin and the RAM's.
    by_pin = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    owner = {}
    for ram, value in macros.items():
        if not value[0].startswith("fakeram"):
            continue
        frontier, seen = [by_pin.get((ram, "ce_in"))], set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, []):
                if instance in tiles:
                    owner[ram] = instance
                master = layout.components.get(instance, ("",))[0]
                if re.match(r"(BUF|INV|HB)", master):
                    frontier.append(by_pin.get((instance, "Y" if pin == "A" else "A")))
    placement_ok = []
    for name, box in tiles.items():
        row = number[name] % 2
        for ram_master, want in (("fakeram7_64x256", ("FN", "S")), ("fakeram7_256x32", ("N", "FS"))):
            rams = [ram for ram, value in macros.items() if value[0] == ram_master and owner.get(ram) == name]
            if len(rams) != 1:
                placement_ok.append(f"{name}: {len(rams)} {ram_master}")
                continue
            ram_box = layout.box(rams[0], masters)
            beside = (0 <= ram_box[1] - box[3] <= 6.0) if row == 0 else (0 <= box[1] - ram_box[3] <= 6.0)
            # A RAM may stand over the channel on either side of its tile.
            column = ram_box[0] >= box[0] - MAX_CHANNEL_UM and ram_box[2] <= box[2] + MAX_CHANNEL_UM
            if not (beside and column):
                placement_ok.append(f"{rams[0]} not beside the outer edge of {name}")
            if layout.components[rams[0]][3] != want[row]:
                placement_ok.append(f"{rams[0]} in {ORIENTATION_NAMES[layout.components[rams[0]][3]]}")
    report.item(not placement_ok, "each tile's RAMs beside its outer edge, pins facing the gap"
                + (f": {placement_ok[:4]}" if placement_ok else ""))

    cells = [(name, layout.box(name, masters)) for name, value in layout.components.items()
             if name not in macros and value[1] is not None
             and value[0] in masters and masters[value[0]][2] not in PHYSICAL_CLASSES]
    inside = [name for name, box in cells
              if any(overlap(box, blockage) for blockage in layout.blockages)
              or any(overlap(box, tiles[tile]) for tile in tiles)]
    report.item(layout.blockages and not inside,
                f"{len(layout.blockages)} keep-outs, {len(inside)} cells in them or on tiles"
                + (f", such as {inside[0]}" if inside else ""))

    sides = {"west": re.compile(r"(smp_|clk$|rst_n$)"), "east": re.compile(r"dec_"),
             "north": re.compile(r"reg_"), "south": re.compile(r"scan_")}
    wrong = []
    for name, (layer, place) in layout.pins.items():
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = {"west": abs(place[0] - layout.die[0]), "east": abs(place[0] - layout.die[2]),
                "south": abs(place[1] - layout.die[1]), "north": abs(place[1] - layout.die[3])}
        for side, pattern in sides.items():
            if pattern.match(name) and edge[side] > 0.5:
                wrong.append(f"{name} not on the {side} edge")
    report.item(not wrong, f"pin sides of {len(layout.pins)} ports" + (f": {wrong[:5]}" if wrong else ""))
    entry = [layout.pins.get(name, (None, None))[1] for name in ("clk", "rst_n")]
    report.item(all(place and place[1] - layout.die[1] <= CLOCK_ENTRY_UM for place in entry),
                "clk and rst_n at the south end of the west edge")

    pin_layers = {layer for layer, _ in layout.pins.values() if layer}
    report.item(pin_layers <= set(TOP_LAYERS), f"pin layers {sorted(pin_layers)} within M1 to M7")
    signal_layers = set().union(*layout.net_layers.values()) if layout.net_layers else set()
    report.item(signal_layers <= set(TOP_LAYERS), f"signal wiring on {sorted(signal_layers) or 'no layer yet'}")
    upper = {net for net, layers in layout.special_layers.items() if layers & set(SUPPLY_ONLY_LAYERS)}
    report.item(upper <= SUPPLY_NETS and upper,
                f"M8 and M9 carry {sorted(upper) or 'nothing'}")
    high = settings(root, level, "max_routing_layer")
    report.item(high == ["M7"], f"flow routes the top up to {high[0]}")
    flow_pins = settings(root, level, "pin_layers")
    report.item(set(flow_pins) <= set(TOP_LAYERS), f"flow pin layers {flow_pins}")

    chained = sum(1 for net in layout.nets.values() for instance, pin in net if pin == "SI")
    if chained:
        chains = trace_chains(layout, TOP_CHAINS)
        chained = set()
        for chain, (path, end) in chains.items():
            chained.update(path)
            visited = [number[name] for name in path if name in tiles]
            expected = list(range(16)) if chain < 8 else []
            report.item(end == f"scan_out[{chain}]" and visited == expected,
                        f"chain {chain}: {len(path)} cells to {end}, through tiles {visited or 'none'}")
        check_unchained(report, layout, chained)
    else:
        print("       scan chains not stitched in this layout, so the chains are judged on the placed top")


def main():
    parser = argparse.ArgumentParser(description="floorplan targets of both levels")
    parser.add_argument("--root", default=".")
    parser.add_argument("--tile-level", default="mlse_tile", help="flow level of the tile, whose build folder gives the defaults")
    parser.add_argument("--top-level", default="mlse_top", help="flow level of the top")
    parser.add_argument("--tile-floorplan", help="default: the tile's floorplan.def")
    parser.add_argument("--tile", help="default: the tile's place.def")
    parser.add_argument("--top", default=None, help="default: the placed top, else its floorplan")
    parser.add_argument("--tile-lef", help="default: the tile's mlse_tile.lef")
    arguments = parser.parse_args()
    tile_build = f"build/{arguments.tile_level}"
    top_build = f"build/{arguments.top_level}"

    root = arguments.root
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    report = Report()
    try:
        lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                if name.startswith(("asap7sc7p5t_28", "fakeram7_64x256", "fakeram7_256x32"))]
        masters = read_lef_sizes(lefs + [os.path.join(root, arguments.tile_lef or f"{tile_build}/mlse_tile.lef")])
        top = arguments.top
        if top is None:
            top = f"{top_build}/place.def"
            if not os.path.exists(os.path.join(root, top)):
                top = f"{top_build}/floorplan.def"
        check_tile(report, root, arguments.tile_level,
                   Def(os.path.join(root, arguments.tile_floorplan or f"{tile_build}/floorplan.def")),
                   Def(os.path.join(root, arguments.tile or f"{tile_build}/place.def")), masters)
        check_top(report, root, arguments.top_level, Def(os.path.join(root, top)), masters)
    except (OSError, KeyError, AttributeError, RuntimeError, ValueError, TypeError) as error:
        print(f"check_floorplan: FAIL, cannot run: {type(error).__name__}: {error}")
        return 1
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
