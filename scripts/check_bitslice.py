#!/usr/bin/env python3
import math
import re
import sys

TOLERANCE_UM = 1.0
USAGE = "usage: check_bitslice.py PLACED.def SITES.txt (the sites as the bit-slice placement wrote them)"


def read_components(path):
    """Placed position in um of every component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+\S+\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(text, start, end):
        name, x, y = match.groups()
        places[name] = (int(x) / scale, int(y) / scale)
    return places


def main(argv):
    if len(argv) != 3:
        print(USAGE)
        return 2
    def_path, sites_path = argv[1], argv[2]
    try:
        places = read_components(def_path)
        with open(sites_path) as handle:
            sites = [line.split() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        print(f"check_bitslice: FAIL, cannot read the inputs: {error}")
        return 1
    if not sites:
        print(f"check_bitslice: FAIL, {sites_path} lists no register")
        return 1

    failures = []
    worst = 0.0
    for name, x, y in sites:
        if name not in places:
            failures.append(f"{name} is not placed")
            continue
        place_x, place_y = places[name]
        offset = math.hypot(place_x - float(x), place_y - float(y))
        worst = max(worst, offset)
        if offset > TOLERANCE_UM:
            failures.append(f"{name} is {offset:.3f} um from its site ({x}, {y})")

    for line in failures[:20]:
        print(f"  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_bitslice: {verdict}, {len(sites)} registers, largest offset {worst:.3f} um, "
          f"{len(failures)} beyond {TOLERANCE_UM} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
