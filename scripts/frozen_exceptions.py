#!/usr/bin/env python3
import re
import sys

HEADER = """# Written by scripts/frozen_exceptions.py from the ECO's reports (make
# mlse_top_eco1-frozen). It is not edited by hand.
"""
REASON = ("the ECO's own changes, each listed by its stage: cells of the old cones that the new cones "
          "left without loads are removed, the new registers are new sinks of the released clock tree, "
          "and the repair stage may resize, add or remove cells")


def names(report, pattern):
    found = []
    for line in open(report):
        match = re.match(pattern, line)
        if match:
            found.append(match.group(1).replace("\\", ""))
    return found


def main():
    function_report, repair_report, output = sys.argv[1:4]
    lines = [line for line in open(function_report)]
    if not lines or not lines[0].startswith("eco function:"):
        sys.exit(f"{function_report}: no summary line")
    entries = []
    for name in names(function_report, r"eco function: register added (\S+)"):
        entries.append((name, "new register, a new sink of the clock tree"))
    for name in names(function_report, r"eco function: removed (\S+) "):
        entries.append((name, "removed, left without loads by the new cones"))
    for name in names(repair_report, r"eco resized: (\S+) "):
        entries.append((name, "resized by the repair stage"))
    for name in names(repair_report, r"eco removed: (\S+) "):
        entries.append((name, "removed by the repair stage"))
    if not any(reason.startswith("new register") for _, reason in entries):
        sys.exit(f"{function_report}: no new register")
    with open(output, "w") as out:
        out.write(HEADER)
        out.write("[frozen]\nexcept = [\n")
        for name, reason in entries:
            out.write(f'    "{name}",  # {reason}\n')
        out.write("]\n")
        out.write(f'reason = "{REASON}"\n')


if __name__ == "__main__":
    main()
