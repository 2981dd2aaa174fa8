#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

SLVT_LIMIT_PCT = 35.0
IR_LIMIT_PCT = 3.0                       # per rail, top and tile drops added
TOP_IR_PCT = 2.0                         # the top's share
TILE_IR_PCT = 1.0                        # the tile's share
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
STANDARD_CELLS = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"(^|[./\\])spare_")    # spare-cell groups, by instance name


class Results:
    def __init__(self):
        self.failures = []

    def item(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text)


# VT MIX
# Tap, filler and decap cells carry no logic and are left out of the count.
# Spare cells count like any other.
def vt_mix(results, path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    cells = [(name, master) for name, master in components
             if STANDARD_CELLS.match(master) and not PHYSICAL_CELLS.match(master)]
    if not cells:
        raise ValueError(f"{path} has no standard cells")
    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    spare = sum(1 for name, _ in cells if SPARE.search(name))
    share = 100.0 * slvt / len(cells)
    results.item(share <= SLVT_LIMIT_PCT,
                 f"SLVT {slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%)"
                 + (f", {spare} spare cells among them" if spare else ""))
    return share


# TILE UTILIZATION
def utilization(results, levels):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
    options = ["--tile-level", levels[0], "--top-level", levels[1]] if levels else []
    run = subprocess.run([sys.executable, script] + options, capture_output=True, text=True)
    match = re.search(r"^\s*(ok|FAIL)\s+(utilization [\d.]+% .*)$", run.stdout, re.M)
    if not match:
        tail = run.stdout.strip().splitlines()[-1:] or [run.stderr.strip()]
        raise ValueError(f"check_floorplan.py gave no utilization: {tail[0]}")
    results.item(match.group(1) == "ok", f"tile {match.group(2)}")


# IR DROP
def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop per rail")
    return report.get("name", path), drops


def ir_sum(results, top_path, tile_path):
    top_name, top = rail_drops(top_path)
    tile_name, tile = rail_drops(tile_path)
    for rail in sorted(set(top) | set(tile)):
        if rail not in top or rail not in tile:
            results.item(False, f"{rail}: no drop from {top_name if rail not in top else tile_name}")
            continue
        total = top[rail] + tile[rail]
        results.item(top[rail] <= TOP_IR_PCT and tile[rail] <= TILE_IR_PCT and total <= IR_LIMIT_PCT,
                     f"{rail}: {top[rail]:.2f}% at the top and {tile[rail]:.2f}% in the tile, "
                     f"{total:.2f}% (at most {TOP_IR_PCT:.0f}%, {TILE_IR_PCT:.0f}% and {IR_LIMIT_PCT:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="targets of one level that sign-off does not measure")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's layout")
    parser.add_argument("--utilization", action="store_true", help="the tile's utilization, from check_floorplan.py")
    parser.add_argument("--floorplan-levels", nargs=2, metavar=("TILE_LEVEL", "TOP_LEVEL"),
                        help="flow levels whose builds check_floorplan.py reads, the release's by default")
    parser.add_argument("--ir", nargs=2, metavar=("TOP_REPORT", "TILE_REPORT"),
                        help="sign-off report.json of the top and of the tile")
    arguments = parser.parse_args()

    results = Results()
    print(f"{arguments.level}: {arguments.layout}")
    try:
        share = vt_mix(results, arguments.layout)
        if arguments.utilization:
            utilization(results, arguments.floorplan_levels)
        if arguments.ir:
            ir_sum(results, *arguments.ir)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"check-targets {arguments.level}: FAIL, cannot run: {error}")
        return 1
    if results.failures:
        print(f"check-targets {arguments.level}: FAIL, {len(results.failures)} failed: {results.failures[0]}")
        return 1
    print(f"check-targets {arguments.level}: PASS, SLVT {share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
