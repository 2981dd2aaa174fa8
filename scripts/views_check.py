"""Helpers of the hand-off views' read-back (make views).

wrapper NETLIST OUTPUT       a module chip that holds the level as one instance
convert SDC TSV EXPLICIT MODEL
                             the mode's constraints with the reference registers'
                             clock arrivals written in as values, once for the
                             netlist and once for the timing model
report VIEW_DIR TILE_DEF TOP_DEF [TILE_RUN TOP_RUN]
                             the read-back report; exits 1 on any fault. The
                             sign-off runs compared are build/signoff/RUN, the
                             level's name by default
"""
import math
import os
import re
import sys

LEVELS = ["mlse_tile", "mlse_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
VIEWS = [".gds", ".spef", ".lef", "_SS.lib", "_TT.lib", "_FF.lib", ".v", "_physical.v", "_func.sdc", "_shift.sdc"]

# A timing model's port slack may lie this far from the netlist's, in ps.
MODEL_TOLERANCE = {"setup": 5.0, "hold": 5.0}
# Messages of the timer's constraint check that are listed as notes and not
# counted as gaps, one a line, from the tools' make include.
NOTES = tuple(line.strip() for line in os.environ.get("VIEW_CHECK_NOTES", "").split("\n") if line.strip())
# Explicit arrivals in place of the reference registers must time the netlist alike.
EXPLICIT_TOLERANCE = 0.5
# Spare-cell groups, by instance name. Their flops' clock pins are tied, so
# the timer's check lists them as unclocked.
SPARE = re.compile(r"(^|[./\\])spare_")


def fail(message):
    print("views: " + message, file=sys.stderr)
    sys.exit(1)


# WRAPPER
def wrapper(netlist, output):
    header = []
    with open(netlist) as file:
        for line in file:
            header.append(line)
            if re.match(r"\s*(wire|assign)\b", line) or re.match(r"\s*[A-Za-z_]\w*\s+\S+\s*\(", line) and not line.lstrip().startswith("module"):
                break
    text = "".join(header)
    match = re.search(r"module\s+(\w+)\s*\(", text)
    if not match:
        fail(f"{netlist}: no module")
    level = match.group(1)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]]+)\s*;", text, re.M)
    if not ports:
        fail(f"{netlist}: no ports")
    names = [name for _, _, name in ports if name not in ("VDD", "VSS")]
    lines = [f"module chip ({', '.join(names)});"]
    for direction, width, name in ports:
        if name in ("VDD", "VSS"):
            continue
        lines.append(f"  {direction} {width or ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {level} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


# CONSTRAINTS
def commands(path):
    joined = []
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            joined.append(line)
    return joined


def read_tsv(path):
    rows = []
    with open(path) as file:
        for line in file:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def convert(sdc, tsv, explicit, model):
    arrivals = {}
    for row in read_tsv(tsv):
        if row[0] == "reference":
            arrivals[row[2]] = (float(row[3]), float(row[4]))
    if not arrivals:
        fail(f"{tsv}: no reference arrivals")
    reference = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]\s*")
    netlist_lines = []
    model_lines = []
    for command in commands(sdc):
        words = command.split()
        found = reference.search(command)
        if found:
            pin = found.group(1)
            if pin not in arrivals:
                fail(f"{sdc}: no arrival measured at {pin}")
            early, late = arrivals[pin]
            plain = reference.sub("", command)
            value = float(words[1])
            rest = plain.split(None, 2)[2]
            # An input's budget starts at the reference's late arrival for
            # setup and at its early one for hold, exactly. An output's ends
            # at the mean arrival, since the netlist's capture edge there
            # carries the reconvergence credit of each launching register,
            # which no single value can.
            if words[0] == "set_output_delay":
                late = early = -(early + late) / 2
            edges = [("-max", late)] if "-max" in words else [("-min", early)] if "-min" in words else [("-max", late), ("-min", early)]
            converted = []
            for edge, arrival in edges:
                extra = "" if edge in words else f" {edge} -add_delay"
                if extra and "-add_delay" in words:
                    extra = f" {edge}"
                converted.append(f"{words[0]} {value + arrival:.4f} {rest}{extra}")
            netlist_lines += converted
            model_lines += converted
            continue
        netlist_lines.append(command)
        # The model has none of the level's pins, cells and library cells, so
        # only the constraints on its ports and the global derates apply.
        if words[0] == "current_design" or re.search(r"get_(pins|cells|nets|lib_cells)\b", command):
            continue
        model_lines.append(command)
    for path, lines in ((explicit, netlist_lines), (model, model_lines)):
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")


# REPORT
def slack(text):
    value = float(text)
    return None if not math.isfinite(value) or abs(value) > 1e20 else value


def port_slacks(path, spare=None):
    ports = {}
    worst = {}
    gaps = []
    for row in read_tsv(path):
        if row[0] == "port":
            ports[row[1]] = {"direction": row[2], "clock": row[3] == "1", "setup": slack(row[4]), "hold": slack(row[5])}
        elif row[0] == "worst":
            worst[row[1]] = slack(row[2])
        elif row[0] == "gap" and not row[1].startswith(NOTES):
            gaps.append(row[1])
    return ports, worst, spare_apart(gaps, spare if spare is not None else set())


def spare_apart(gaps, spare):
    """The timer's gaps without the pins of spare cells, which go to spare. A
    message goes too when every pin that it lists is a spare cell's."""
    groups = []
    for line in gaps:
        if line.startswith(("Warning", "Error", "[")) or not groups:
            groups.append((line, []))
        else:
            groups[-1][1].append(line)
    kept = []
    for message, pins in groups:
        own = [pin for pin in pins if SPARE.search(pin.rsplit("/", 1)[0])]
        spare.update(own)
        rest = [pin for pin in pins if pin not in own]
        if rest or not own:
            kept += [message] + rest
    return kept


def notes(path):
    return sorted({row[1] for row in read_tsv(path) if row[0] == "gap" and row[1].startswith(NOTES)})


def excepted(sdc):
    ports = set()
    for command in commands(sdc):
        if command.startswith(("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")):
            ports.update(re.findall(r"get_ports \{([^}]+)\}", command))
    return ports


def constants(sdc):
    held = set()
    for command in commands(sdc):
        if command.startswith("set_case_analysis"):
            held.update(re.findall(r"get_ports \{([^}]+)\}", command))
    return held


def signoff_slacks(run, mode, corner):
    path = f"build/signoff/{run}/timing/{mode}/{corner}/sta.tsv"
    if not os.path.exists(path):
        return None
    ports = {}
    for row in read_tsv(path):
        if row[0] != "slack" or len(row) < 7:
            continue
        check = "setup" if row[1] == "max" else "hold"
        value = float(row[4]) * 1000.0
        for name in (row[5], row[6]):
            if "/" in name:
                continue
            entry = ports.setdefault(name, {})
            entry[check] = min(entry.get(check, value), value)
    return ports


def largest_difference(first, second, check):
    largest = None
    for name, entry in first.items():
        if entry.get("clock"):
            continue
        other = second.get(name)
        if other is None or entry.get(check) is None or other.get(check) is None:
            continue
        difference = entry[check] - other[check]
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, name)
    count = len([name for name in first if not first[name].get("clock") and name in second
                 and first[name].get(check) is not None and second[name].get(check) is not None])
    return largest, count


def def_components(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS")


def lef_size(path, level):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"MACRO {level}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        fail(f"{path}: no SIZE of {level}")
    return float(match.group(1)), float(match.group(2))


def check_gds(path, level, size):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != level:
        fail(f"{path}: top cell is {[cell.name for cell in top]}, not {level}")
    box = top[0].dbbox()
    counts = {}
    for instance in top[0].each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + 1
    width, height = box.width(), box.height()
    if abs(width - size[0]) > 0.01 or abs(height - size[1]) > 0.01:
        fail(f"{path}: {width:.3f} x {height:.3f} um, the abstract says {size[0]} x {size[1]}")
    return width, height, counts


def report(view_dir, defs, runs):
    faults = []
    print("Hand-off views, read back from " + view_dir)
    print()
    print("views")
    for level in LEVELS:
        for suffix in VIEWS:
            path = os.path.join(view_dir, level + suffix)
            if not os.path.exists(path) or os.path.getsize(path) == 0:
                faults.append(f"{path} missing or empty")
            else:
                print(f"  {level + suffix:24s} {os.path.getsize(path):>12,d} bytes")
    if faults:
        for fault in faults:
            print("FAULT " + fault)
        sys.exit(1)

    print()
    print("layout")
    for level, def_path in zip(LEVELS, defs):
        size = lef_size(os.path.join(view_dir, level + ".lef"), level)
        width, height, counts = check_gds(os.path.join(view_dir, level + ".gds"), level, size)
        macros = ", ".join(f"{counts[name]} {name}" for name in sorted(counts) if name.startswith(("mlse_", "fakeram")))
        print(f"  {level}: GDS top cell {width:.3f} x {height:.3f} um as in the abstract" + (f", {macros}" if macros else ""))
        if level == "mlse_top" and (counts.get("mlse_tile") != 16 or counts.get("fakeram7_64x256", 0) + counts.get("fakeram7_256x32", 0) != 32):
            faults.append(f"{level}: GDS holds {macros}, not 16 tiles and 32 RAMs")
        instances = dict(read_tsv(os.path.join(view_dir, "check", f"{level}_physical_SS.tsv"))).get("instances")
        components = def_components(def_path)
        print(f"  {level}: physical netlist {instances} instances, final DEF {components} components")
        if instances is None or int(instances) != components:
            faults.append(f"{level}: physical netlist has {instances} instances, the DEF {components}")

    print()
    print("timing of the netlist and SPEF with the mode's constraints (ps)")
    print("  level     mode  corner  setup    hold   ports  unconstrained")
    netlist = {}
    models = {}
    spare = {level: set() for level in LEVELS}
    for level in LEVELS:
        for mode in MODES:
            held = constants(os.path.join(view_dir, f"{level}_{mode}.sdc"))
            for corner in CORNERS:
                ports, worst, gaps = port_slacks(os.path.join(view_dir, "check", f"{level}_{mode}_{corner}.tsv"), spare[level])
                netlist[level, mode, corner] = ports
                loose = [name for name, entry in ports.items()
                         if not entry["clock"] and name not in held and entry["setup"] is None and entry["hold"] is None]
                print(f"  {level:9s} {mode:5s} {corner:6s} {worst['setup']:7.1f} {worst['hold']:7.1f} {len(ports):6d}  {len(loose) + len(gaps)}")
                for name in loose:
                    faults.append(f"{level} {mode} {corner}: port {name} has no timed path")
                for gap in gaps:
                    faults.append(f"{level} {mode} {corner}: {gap}")
                if worst["setup"] is None or worst["hold"] is None or worst["setup"] < 0 or worst["hold"] < 0:
                    faults.append(f"{level} {mode} {corner}: worst slack {worst['setup']} / {worst['hold']}")
    for level in LEVELS:
        if spare[level]:
            names = sorted(spare[level])
            print(f"  {level}: {len(names)} pins of spare cells that the timer lists, such as the unclocked {names[0]},"
                  f" are left out of the gaps")

    print()
    print("timing models against the netlist in func, with the budgets' reference arrivals written in (ps)")
    print("  explicit: the netlist with written-in arrivals less the netlist with the reference registers")
    print("  model: the level's timing model less the netlist, both with written-in arrivals")
    print("  level     corner check  explicit in  explicit out  model    at port")
    for level in LEVELS:
        for corner in CORNERS:
            explicit, _, explicit_gaps = port_slacks(os.path.join(view_dir, "check", f"{level}_explicit_{corner}.tsv"), spare[level])
            model, _, model_gaps = port_slacks(os.path.join(view_dir, "check", f"{level}_model_{corner}.tsv"), spare[level])
            for gap in explicit_gaps + model_gaps:
                faults.append(f"{level} {corner} model or explicit: {gap}")
            base = netlist[level, "func", corner]
            # Exceptions on a port's paths reach no arc of the model.
            for name in excepted(os.path.join(view_dir, f"{level}_func.sdc")):
                model.pop(name, None)
            models[level, corner] = model
            for check in ("setup", "hold"):
                inputs = {name: entry for name, entry in explicit.items() if entry["direction"] == "input"}
                outputs = {name: entry for name, entry in explicit.items() if entry["direction"] == "output"}
                conversion_in, _ = largest_difference(inputs, base, check)
                conversion_out, _ = largest_difference(outputs, base, check)
                error, count = largest_difference(model, explicit, check)
                if conversion_in is None or conversion_out is None or error is None:
                    faults.append(f"{level} {corner} {check}: no port timed in both")
                    continue
                print(f"  {level:9s} {corner:6s} {check:5s} {conversion_in[0]:+11.2f}  {conversion_out[0]:+12.2f}"
                      f"  {error[0]:+6.2f}   {error[1]:15s}  {count} ports")
                if abs(conversion_in[0]) > EXPLICIT_TOLERANCE:
                    faults.append(f"{level} {corner} {check}: written-in arrivals move input {conversion_in[1]} by {conversion_in[0]:+.2f} ps")
                if abs(error[0]) > MODEL_TOLERANCE[check]:
                    faults.append(f"{level} {corner} {check}: model slack at {error[1]} {error[0]:+.2f} ps from the netlist's")
    for level in LEVELS:
        names = sorted(excepted(os.path.join(view_dir, f"{level}_func.sdc")))
        if names:
            print(f"  {level}: not compared, with exceptions on their paths: {' '.join(names)}")

    print()
    print("output ports against sign-off's own timing in func, where this build has a sign-off run (ps)")
    print("  Sign-off lists the worst path of each endpoint, which is the port's own at an output.")
    print("  level     corner check  hand-off SDC less sign-off   model less sign-off   ports")
    compared = False
    for level, run in zip(LEVELS, runs):
        for corner in CORNERS:
            signoff = signoff_slacks(run, "func", corner)
            if signoff is None:
                continue
            compared = True
            for check in ("setup", "hold"):
                ranges = []
                for first in (netlist[level, "func", corner], models[level, corner]):
                    differences = [entry[check] - signoff[name][check] for name, entry in first.items()
                                   if entry["direction"] == "output" and name in signoff
                                   and entry.get(check) is not None and signoff[name].get(check) is not None]
                    ranges.append((min(differences), max(differences), len(differences)) if differences else None)
                if None in ranges:
                    faults.append(f"{level} {corner} {check}: no output port in sign-off's table")
                    continue
                print(f"  {level:9s} {corner:6s} {check:5s} {ranges[0][0]:+8.2f} to {ranges[0][1]:+7.2f}"
                      f"       {ranges[1][0]:+8.2f} to {ranges[1][1]:+7.2f}  {ranges[1][2]}")
    if not compared:
        print("  not compared: this build has no sign-off run")
    print()
    print("clock arrivals in func, midway between early and late, rising edge (ps)")
    print("  corner  clock    top flops                RAM clock pins          tiles' clock pins       flops inside a tile       tile flops in the top")
    for corner in CORNERS:
        arrivals = {}
        for level in LEVELS:
            for row in read_tsv(os.path.join(view_dir, "check", f"{level}_func_{corner}.tsv")):
                if row[0] == "arrival":
                    arrivals[level, row[1], row[2]] = (int(row[3]), float(row[4]), float(row[5]))
        for clock in ("clk", "reg_clk"):
            top = arrivals.get(("mlse_top", clock, "flop"))
            if top is None:
                faults.append(f"mlse_top {corner}: no flop arrival on {clock}")
                continue
            line = f"  {corner:6s}  {clock:7s}  {top[1]:6.1f} to {top[2]:6.1f} ({top[0]:4d})"
            rams = arrivals.get(("mlse_top", clock, "ram"))
            pins = arrivals.get(("mlse_top", clock, "tile"))
            inside = arrivals.get(("mlse_tile", clock, "flop"))
            if rams and pins and inside:
                line += (f"  {rams[1]:6.1f} to {rams[2]:6.1f} ({rams[0]:2d})"
                         f"  {pins[1]:6.1f} to {pins[2]:6.1f} ({pins[0]:2d})  {inside[1]:6.1f} to {inside[2]:6.1f} ({inside[0]})"
                         f"  {pins[1] + inside[1]:6.1f} to {pins[2] + inside[2]:6.1f}")
            elif clock == "clk":
                faults.append(f"{corner}: no clock arrival at the RAMs, tiles or tile flops")
            print(line)

    print()
    print("notes")
    listed = set()
    for level in LEVELS:
        for kind in MODES + ["explicit", "model"]:
            for corner in CORNERS:
                for note in notes(os.path.join(view_dir, "check", f"{level}_{kind}_{corner}.tsv")):
                    if note not in listed:
                        listed.add(note)
                        print(f"  {level} {kind}: {note}")

    print()
    if faults:
        for fault in faults:
            print("FAULT " + fault)
        print("views: FAIL")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        fail(__doc__)
    action, arguments = sys.argv[1], sys.argv[2:]
    if action == "wrapper" and len(arguments) == 2:
        wrapper(*arguments)
    elif action == "convert" and len(arguments) == 4:
        convert(*arguments)
    elif action == "report" and len(arguments) in (3, 5):
        report(arguments[0], arguments[1:3], arguments[3:5] or LEVELS)
    else:
        fail(__doc__)
