#!/usr/bin/env python3
"""Cells that a stage changed, from the DEFs before and after it: added and
removed cells, and each kept cell whose master changed, by threshold (to a
lower or a higher one) and by size (up or down). Revision B reads it on its
timing ECO after routing, to see how much of the power recovery the ECO
bought back.

eco_changes.py BEFORE.def AFTER.def
Fails on a DEF with no COMPONENTS section or a master it cannot read."""
import re
import sys
from collections import Counter

MASTER = re.compile(r"^(.*?)(?:x(\d+)(?:p(\d+))?)?(f|DC)?_ASAP7_75t_(SL|L|R)$")
THRESHOLD_ORDER = {"SL": 0, "L": 1, "R": 2}
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Filler, decap and tap cells, which the stage lays anew around its changes
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    found = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = {}
    for item in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(1), re.M):
        if not item[1].startswith(FILL_MASTERS):
            cells[item[0]] = item[1]
    return cells


def split(master):
    found = MASTER.match(master)
    if not found:
        return None
    stem, whole, part, suffix, vt = found.groups()
    size = float(f"{whole}.{part or 0}") if whole else 0.0
    return stem + (suffix or ""), size, vt


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        before, after = components(sys.argv[1]), components(sys.argv[2])
        if not before or not after:
            raise ValueError("no cells")
    except (OSError, ValueError) as error:
        print(f"ECO CHANGES FAIL: {error}")
        return 1
    counts = Counter()
    added = Counter(after[name] for name in after.keys() - before.keys())
    removed = len(before.keys() - after.keys())
    for name in before.keys() & after.keys():
        old, new = before[name], after[name]
        if old == new:
            continue
        a, b = split(old), split(new)
        if a is None or b is None:
            print(f"ECO CHANGES FAIL: cannot read the masters of {name}: {old}, {new}")
            return 1
        if a[2] != b[2]:
            way = "lower" if THRESHOLD_ORDER[b[2]] < THRESHOLD_ORDER[a[2]] else "higher"
            counts[f"threshold {way} ({NAMES[a[2]]} to {NAMES[b[2]]})"] += 1
        if a[0] != b[0]:
            counts["other function"] += 1
        elif a[1] != b[1]:
            counts["size up" if b[1] > a[1] else "size down"] += 1
    print(f"{sys.argv[1]} -> {sys.argv[2]}")
    print(f"cells added {sum(added.values())}, removed {removed}, changed master {sum(1 for n in before.keys() & after.keys() if before[n] != after[n])}")
    for master, count in sorted(added.items()):
        print(f"  added {count:5d} {master}")
    for what, count in sorted(counts.items()):
        print(f"  {what:32s} {count:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
