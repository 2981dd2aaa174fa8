#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# NETLIST READER
# The synthesized netlist has one module, with single-bit or bus nets and one
# named connection per pin.
class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}                  # name -> (master, {pin: net})
        self.driver = {}                 # net -> ("cell", name, pin) or ("port", name)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not body:
            raise NetlistError(f"{path}: no module")
        self.top = body.group(1)
        for statement in body.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and CELL_NAME.match(master):
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def declare(self, direction, text):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = (bus.group(3) if bus else text).split(",")
        for name in (n.strip() for n in names):
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError(f"unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        self.cells[unescape(name)] = (master, pins)

    def is_register(self, name):
        return bool(STATE_CELLS.match(self.cells[name][0]))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    bit = re.fullmatch(r"(\S+?)\s*\[(\d+)\]", name)
    if bit:
        return f"{bit.group(1)}[{bit.group(2)}]"
    return name


# CONES
# A register's next-state cone runs through combinational cells up to
# registers, macros and ports.
class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pin_drivers = {}
        for name, (master, pins) in netlist.cells.items():
            if not CELL_NAME.match(master):
                for pin, net in pins.items():
                    self.pin_drivers.setdefault(net, (name, pin))

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            if net in self.pin_drivers:
                return ("pin",) + self.pin_drivers[net]
            raise NetlistError(f"net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        kind, name, pin = source
        if self.netlist.is_register(name):
            return ("reg", name, pin)
        return None

    def cone_cells(self, net, cells):
        if self.leaf(net):
            return
        _, name, _ = self.netlist.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.netlist.cells[name]
        for pin, other in pins.items():
            if pin not in OUTPUT_PINS:
                self.cone_cells(other, cells)


# CLOCK SIBLINGS
# The released flip-flops on the same ungated clock net, from the deepest
# module that holds any of them.
def clock_siblings(netlist, released, name, clock):
    candidates = [n for n in released
                  if netlist.cells[n][0].startswith("DFF") and netlist.cells[n][1].get("CLK") == clock]
    path = name.split(".")[:-1]
    while True:
        prefix = ".".join(path) + "." if path else ""
        chosen = sorted(n for n in candidates if n.startswith(prefix))
        if chosen or not path:
            return chosen
        path = path[:-1]


# PATCH
def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def net_reference(cones, net, prefix):
    leaf = cones.leaf(net)
    if leaf is None:
        return f"net {prefix}{net}"
    if leaf[0] == "port":
        return f"port {leaf[1]}"
    if leaf[0] == "reg":
        return f"reg {leaf[1]} {leaf[2]}"
    return f"pin {leaf[1]} {leaf[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--changed", required=True, help="prefixes of the registers whose next state the patch changes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    if old.top != new.top:
        raise NetlistError(f"top {old.top} became {new.top}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise NetlistError("the ports differ")
    new_cones = Cones(new)

    old_registers = {n for n in old.cells if old.is_register(n)}
    new_registers = {n for n in new.cells if new.is_register(n)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        raise NetlistError(f"registers removed: {' '.join(removed)}")
    changed = []
    for prefix in arguments.changed.split():
        matches = sorted(n for n in old_registers & new_registers if n.startswith(prefix))
        if not matches:
            raise NetlistError(f"no released register starts with {prefix}")
        changed += [n for n in matches if n not in changed]
    for name in changed:
        if old.cells[name][0] != new.cells[name][0]:
            raise NetlistError(f"register {name} changed from {old.cells[name][0]} to {new.cells[name][0]}")
    for name in added + changed:
        if new.cells[name][0].startswith("ICG"):
            raise NetlistError(f"clock gate {name} is new or changed, which this ECO does not handle")

    # Cells of the changed and added registers' cones
    cells = set()
    for name in added + changed:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                new_cones.cone_cells(net, cells)

    prefix = arguments.prefix
    with open(arguments.out, "w") as out:
        out.write(f"# Written by flow/common/eco_cones.py from {arguments.new} against {arguments.old}\n")
        out.write("set eco_registers_added {\n")
        for name in added:
            master, pins = new.cells[name]
            clock = pins["CLK"]
            if new_cones.leaf(clock)[0] != "port":
                raise NetlistError(f"new register {name} has a gated or derived clock {clock}")
            connections = " ".join(f"{pin} {{{net_reference(new_cones, net, prefix)}}}"
                                   for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS and pin != "CLK")
            siblings = clock_siblings(new, old_registers, name, clock)
            if not siblings:
                raise NetlistError(f"new register {name} has no released register on {clock}")
            out.write(f"    {{{tcl_word(name)} {master} {clock} {{{connections}}} {{{' '.join(tcl_word(n) for n in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers_changed {\n")
        for name in changed:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{net_reference(new_cones, net, prefix)}}}"
                                   for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS and pin != "CLK")
            out.write(f"    {{{tcl_word(name)} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    connections.append(f"{pin} {{net {prefix}{net}}}")
                else:
                    connections.append(f"{pin} {{{net_reference(new_cones, net, prefix)}}}")
            out.write(f"    {{{tcl_word(prefix + name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} cells in their cones")
    for name in added:
        print(f"eco cones: added {name}")
    for name in changed:
        print(f"eco cones: changed {name}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        sys.exit(1)
