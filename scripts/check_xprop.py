#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_scan import NetlistError, read_netlist, write_cell_models

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_xprop.sv")


def prepare(arguments):
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.level not in modules:
        raise NetlistError(f"no module {arguments.level} in {', '.join(arguments.netlist)}")
    os.makedirs(arguments.out, exist_ok=True)
    models = write_cell_models(arguments.out, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), modules)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        if arguments.period_ps:
            handle.write(f"+define+XPROP_CLK_HALF={arguments.period_ps / 2000.0:g}\n")
        for path in [BENCH] + models + arguments.netlist + arguments.model:
            handle.write(os.path.abspath(path) + "\n")
    period = f", clk at {arguments.period_ps:g} ps" if arguments.period_ps else ""
    print(f"xprop bench: {len(modules)} netlist modules, {len(arguments.model)} RAM models{period}")
    return 0


def judge(arguments):
    with open(arguments.log) as handle:
        log = handle.read()
    failures = []
    if "xprop bench done" not in log:
        failures.append("the simulation did not finish")
    if "xprop: time-out" in log:
        failures.append("time-out")
    summary = re.search(r"xprop summary: (.*)", log)
    if not summary:
        failures.append("no summary")
        figures = "no figures"
    else:
        figures = summary.group(1)
        counts = dict((name, int(value)) for value, name in re.findall(r"(\d+) (unknown control|unknown data|time-outs)", figures))
        beats = re.search(r"(\d+) of (\d+) decision beats", figures)
        if counts.get("unknown control", 1) or counts.get("unknown data", 1):
            failures.append("unknown outputs")
        if counts.get("time-outs", 0):
            failures.append("register port time-outs")
        if not beats or beats.group(1) != beats.group(2):
            failures.append("the decision beats did not all leave")
    clock = re.search(r"^xprop clock: ([\d.]+) ns", log, re.M)
    if clock:
        figures += f", clk {clock.group(1)} ns"
    first = re.findall(r"^xprop: (.*unknown.*)$", log, re.M)[:2]
    detail = f" ({'; '.join(first)})" if first else ""
    if failures:
        print(f"check-xprop {arguments.level}: FAIL, {', '.join(failures)}{detail}: {figures}")
        return 1
    print(f"check-xprop {arguments.level}: PASS, {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="four-state reset test of a synthesized netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="write the cell models and the file list")
    prepare_parser.add_argument("--level", required=True)
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--model", action="append", default=[], help="RAM model")
    prepare_parser.add_argument("--period-ps", type=float, help="core clock period, the release's 1136 ps by default")
    prepare_parser.add_argument("netlist", nargs="+")
    judge_parser = commands.add_parser("judge", help="read the simulation's log")
    judge_parser.add_argument("--level", required=True)
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print(f"check-xprop {arguments.level}: FAIL, cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
