#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

BUFFER_CELLS = re.compile(r"(BUF|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER_CELLS = re.compile(r"INV\w*_ASAP7_75t_\w+$")
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
FLOPS = re.compile(r"(ASYNC_DFF|DFF|SDF)\w*_ASAP7_75t_\w+$")
TIE_CELLS = re.compile(r"TIE(LO|HI)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"(^|[./\\])spare_")    # spare-cell groups, by instance name
LINK_DEPTH = 64                          # buffers and inverters allowed in one link of a chain
EXTRA_BITS = 256                         # pattern bits seen at every scan_out after the fill


class NetlistError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> (direction, [bit names])
        self.widths = {}                 # bus name -> [indices, msb first]
        self.instances = []              # (cell, name, {pin: [nets]})


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(module, expression):
    """The single-bit nets of a connection, msb first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in expand(module, part)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(f"{int(digit, 16):04b}" for digit in value)
        return [f"'{bit}" for bit in value.zfill(width)[-width:]]
    select = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= int(low) else 1
        return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
    if expression in module.widths:
        return [f"{expression}[{index}]" for index in module.widths[expression]]
    return [expression]


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", match.group(3))
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in [name.strip() for name in names.split(",") if name.strip()]:
                    if high is not None:
                        high_index, low_index = int(high), int(low)
                        step = -1 if high_index >= low_index else 1
                        module.widths[name] = list(range(high_index, low_index + step, step))
                        bits = [f"{name}[{index}]" for index in module.widths[name]]
                    else:
                        bits = [name]
                    if kind != "wire":
                        module.ports[name] = (kind, bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.instances.append(("assign", None, {"Y": left, "A": right}))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {}
            for part in split_top(body):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
                if not pin:
                    raise NetlistError(f"{path}: cannot read a pin of {name}: '{part.strip()[:60]}'")
                pins[pin.group(1)] = pin.group(2)
            module.instances.append((cell, name, pins))
        for position, (cell, name, pins) in enumerate(module.instances):
            module.instances[position] = (cell, name, {pin: expand(module, value) for pin, value in pins.items()})
        modules[module.name] = module
    return modules


# CHAIN TRACING
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.cache = {}

    def module_loads(self, module):
        if module.name not in self.loads:
            loads = {}
            for cell, name, pins in module.instances:
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        loads.setdefault(net, []).append((cell, name, pin, position, pins))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def link(self, module, net, start):
        """Follows a net through buffers and inverters to the one scan sink."""
        loads = self.module_loads(module)
        sinks, frontier, seen = [], [(net, 0, 0)], set()
        while frontier:
            current, depth, inversions = frontier.pop()
            if current in seen or depth > LINK_DEPTH:
                continue
            seen.add(current)
            for port, (direction, bits) in module.ports.items():
                if direction == "output" and port == "scan_out" and current in bits:
                    sinks.append(("port", current, None, inversions))
            for cell, name, pin, position, pins in loads.get(current, []):
                if cell == "assign":
                    frontier.append((pins["Y"][position], depth + 1, inversions))
                elif SCAN_FLOPS.match(cell) and pin == "SI":
                    sinks.append(("flop", name, pins, inversions))
                elif cell in self.modules and pin == "scan_in":
                    sinks.append(("block", name, (cell, pins, position), inversions))
                elif BUFFER_CELLS.match(cell) and pin == "A":
                    frontier.extend((output, depth + 1, inversions) for output in pins["Y"])
                elif INVERTER_CELLS.match(cell) and pin == "A":
                    frontier.extend((output, depth + 1, inversions + 1) for output in pins["Y"])
        if len(sinks) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
            raise NetlistError(f"{module.name}: the chain from {start} reaches {found}")
        return sinks[0]

    def chain(self, module_name, index):
        """Flops, by hierarchical name, and inversions from scan_in[index] to scan_out[index] of a module."""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        for _ in range(10 ** 6):
            kind, name, detail, link_inversions = self.link(module, net, f"scan_in[{index}]")
            inversions += link_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise NetlistError(f"{module_name}: scan_in[{index}] ends at {name}")
                break
            if kind == "flop":
                flops.append(name)
                inversions += 1
                net = detail["QN"][0]
            else:
                cell, pins, position = detail
                width = len(pins["scan_in"])
                block_index = width - 1 - position
                block_flops, block_inversions = self.chain(cell, block_index)
                flops += [f"{name}/{flop}" for flop in block_flops]
                inversions += block_inversions
                net = pins["scan_out"][position]
        else:
            raise NetlistError(f"{module_name}: scan_in[{index}] loops")
        self.cache[key] = (flops, inversions)
        return flops, inversions


# FLOPS OFF THE CHAINS
def all_flops(modules, module_name, prefix=""):
    """Every flop below a module by hierarchical name, with its module and pins."""
    found = {}
    for cell, name, pins in modules[module_name].instances:
        if FLOPS.match(cell):
            found[prefix + name] = (module_name, pins)
        elif cell in modules:
            found.update(all_flops(modules, cell, f"{prefix}{name}/"))
    return found


def clock_source(modules, module_name, pins, ties):
    """What drives a flop's clock pin, for the list of spare flops."""
    nets = pins.get("CLK") or []
    if not nets:
        return "unconnected"
    if nets[0].startswith("'"):
        return f"tied to {nets[0][1:]}"
    if module_name not in ties:
        ties[module_name] = {}
        for cell, name, cell_pins in modules[module_name].instances:
            level = TIE_CELLS.match(cell)
            if level:
                for net in cell_pins.get("H" if level.group(1) == "HI" else "L", []):
                    ties[module_name][net] = f"tied {'high' if level.group(1) == 'HI' else 'low'} by {name}"
    return ties[module_name].get(nets[0], f"on net {nets[0]}")


def account_flops(modules, top, chains, path):
    """Writes every flop on no chain to a file, spare flops apart from the rest."""
    flops = all_flops(modules, top)
    chained = {name for names, _ in chains for name in names}
    ties = {}
    spare, missed = [], []
    for name in sorted(set(flops) - chained):
        module_name, pins = flops[name]
        entry = (name, clock_source(modules, module_name, pins, ties))
        (spare if SPARE.search(name.rsplit("/", 1)[-1]) else missed).append(entry)
    spare_chained = sum(1 for name in chained if SPARE.search(name.rsplit("/", 1)[-1]))
    with open(path, "w") as handle:
        handle.write(f"flops {len(flops)}\nchained {len(chained)}\nspare_chained {spare_chained}\n")
        for kind, entries in (("spare", spare), ("missed", missed)):
            for name, source in entries:
                handle.write(f"{kind} {name} clock {source}\n")
    print(f"flops: {len(flops)}, {len(chained)} on a chain, {len(spare)} spare and {len(missed)} others on none")
    for name, source in spare[:20]:
        print(f"  spare {name}: on no chain, clock {source}")
    for name, source in missed[:20]:
        print(f"  missed {name}: on no chain, clock {source}")


# TESTBENCH
def write_bench(path, top, module, chains, clocks):
    width = len(module.ports["scan_in"][1])
    cycles = max(flops for flops, _ in chains) + EXTRA_BITS
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port, (direction, bits) in sorted(module.ports.items()):
        vector = f"[{len(bits) - 1}:0] " if len(bits) > 1 or port in module.widths else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{port};")
    lines += [f"  {top} dut ({', '.join(f'.{port}({port})' for port in sorted(module.ports))});", ""]
    lines += [f"  localparam int LENGTH [{width}] = '{{{', '.join(str(flops) for flops, _ in chains)}}};",
              f"  localparam bit INVERT [{width}] = '{{{', '.join(str(inversions % 2) for _, inversions in chains)}}};",
              f"  localparam int CYCLES = {cycles};",
              f"  bit [CYCLES-1:0] pattern [{width}];",
              f"  int errors [{width}];",
              f"  int unknown [{width}];",
              f"  int compared [{width}];", ""]

    # Every chain gets its own random pattern, so that swapped or shorted chains show.
    generator = random.Random(7)
    lines.append("  initial begin")
    for chain in range(width):
        lines.append(f"    pattern[{chain}] = {cycles}'h{generator.getrandbits(cycles):x};")
    lines.append("  end")
    lines.append("")

    # Clocks at the shift rate, inputs held still
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    for port, (direction, bits) in sorted(module.ports.items()):
        if direction == "input" and port not in clocks:
            lines.append(f"    {port} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      for (int c = 0; c < {width}; c++) scan_in[c] = pattern[c][cycle];")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append("      #4;")
    lines.append(f"      for (int c = 0; c < {width}; c++) begin")
    lines.append("        int index;")
    lines.append("        index = cycle + 1 - LENGTH[c];")
    lines.append("        if (index >= 0) begin")
    lines.append("          compared[c]++;")
    lines.append("          if ($isunknown(scan_out[c])) unknown[c]++;")
    lines.append("          else if (scan_out[c] !== (pattern[c][index] ^ INVERT[c])) errors[c]++;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (int c = 0; c < {width}; c++)")
    lines.append("      $display(\"scan chain %0d: %0d flops, %0d bits, %0d wrong, %0d unknown\", c, LENGTH[c], "
                 "compared[c], errors[c], unknown[c]);")
    lines.append("    $display(\"scan bench done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def write_cell_models(folder, flow_home, modules):
    """The kit's RVT models renamed for the LVT and SLVT cells that the netlists use."""
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    names = sorted(name for name in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(names) != 5:
        raise NetlistError(f"expected 5 cell model files in {source}, found {len(names)}")
    written = []
    for suffix in ("L", "SL"):
        for name in names:
            with open(os.path.join(source, name)) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            text = re.sub(r"\baltos_", f"altos_{suffix.lower()}_", text)
            text = re.sub(r"\b_udp_def_altos_", f"_udp_def_altos_{suffix.lower()}_", text)
            target = os.path.join(folder, name.replace("RVT", {"L": "LVT", "SL": "SLVT"}[suffix]))
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)

    # Tap and filler cells have no model, and no function to model.
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    physical = sorted(cell for cell in used if PHYSICAL_CELLS.match(cell))
    target = os.path.join(folder, "physical_cells.v")
    with open(target, "w") as handle:
        handle.writelines(f"module {cell} ();\nendmodule\n" for cell in physical)
    written.append(target)
    return written


def prepare(arguments):
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    top = modules.get(arguments.top)
    if top is None:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{arguments.top} has no scan ports")
    width = len(top.ports["scan_in"][1])
    tracer = Tracer(modules)

    # scan_in[c] is bit c, and the list of bits is msb first
    traced = [tracer.chain(arguments.top, chain) for chain in range(width)]
    chains = [(len(flops), inversions) for flops, inversions in traced]
    os.makedirs(arguments.out, exist_ok=True)
    account_flops(modules, arguments.top, traced, os.path.join(arguments.out, "flops.txt"))
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain, (flops, inversions) in enumerate(chains):
            handle.write(f"{chain} {flops} {inversions}\n")
            print(f"chain {chain}: {flops} flops, {inversions} inversions")

    clocks = [clock for clock in ("clk", "reg_clk") if clock in top.ports]
    cycles = write_bench(os.path.join(arguments.out, "scan_tb.sv"), arguments.top, top, chains, clocks)
    models = write_cell_models(arguments.out, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), modules)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [os.path.join(arguments.out, "scan_tb.sv")] + models + arguments.netlist + arguments.model:
            handle.write(os.path.abspath(path) + "\n")
    print(f"scan bench: {width} chains, {cycles} shift cycles")
    return 0


def judge(arguments):
    with open(os.path.join(arguments.out, "chains.txt")) as handle:
        chains = {int(words[0]): int(words[1]) for words in (line.split() for line in handle) if words}
    with open(arguments.log) as handle:
        log = handle.read()
    results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)))
               for match in re.finditer(r"scan chain (\d+): (\d+) flops, (\d+) bits, (\d+) wrong, (\d+) unknown", log)}
    failures = []
    if "scan bench done" not in log:
        failures.append("the simulation did not finish")
    for chain, flops in sorted(chains.items()):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        length, bits, wrong, unknown = results[chain]
        if length != flops or bits < EXTRA_BITS or wrong or unknown:
            failures.append(f"chain {chain}: {wrong} wrong and {unknown} unknown of {bits} bits")
    lengths = sorted(chains.values())
    summary = f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops" if lengths else "no chains"

    # Spare flops are on no chain by design and are listed in flops.txt.
    with open(os.path.join(arguments.out, "flops.txt")) as handle:
        rows = [line.split(None, 2) for line in handle if line.strip()]
    counts = {row[0]: int(row[1]) for row in rows if row[0] in ("flops", "chained", "spare_chained")}
    spare = [row[1] for row in rows if row[0] == "spare"]
    missed = [row[1] for row in rows if row[0] == "missed"]
    if missed:
        failures.append(f"flops on no chain: {len(missed)}, such as {missed[0]}")
    flop_summary = f"{counts['chained']} of {counts['flops']} flops on a chain"
    if spare:
        flop_summary += f", {len(spare)} spare flops on none (flops.txt)"
    if counts.get("spare_chained"):
        flop_summary += f", {counts['spare_chained']} spare flops on a chain"
    if failures:
        print(f"check-scan {arguments.level}: FAIL, {summary}, {flop_summary}: {'; '.join(failures[:4])}")
        return 1
    print(f"check-scan {arguments.level}: PASS, {summary}, at least {EXTRA_BITS} bits each at the expected polarity, "
          f"{flop_summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="trace the chains and write the testbench")
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--model", action="append", default=[], help="RAM model")
    prepare_parser.add_argument("netlist", nargs="+")
    judge_parser = commands.add_parser("judge", help="read the simulation's log")
    judge_parser.add_argument("--level", required=True)
    judge_parser.add_argument("--out", required=True)
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (OSError, NetlistError, KeyError, ValueError) as error:
        level = getattr(arguments, "level", None) or getattr(arguments, "top", "")
        print(f"check-scan {level}: FAIL, cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
