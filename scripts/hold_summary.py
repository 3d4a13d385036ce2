#!/usr/bin/env python3
"""Summary of the hold slack at the ends of the hold buffers, by corner and class."""
import statistics
import sys


def main(margin, paths):
    print(f"{'corner':8} {'class':12} {'ends':>5} {'buffers':>8} {'slack min':>10} {'median':>8}"
          f" {'without min':>12} {'median':>8} {'max':>6} {'at margin':>10}")
    for path in paths:
        rows = []
        corner = None
        with open(path) as report:
            for line in report:
                if line.startswith("# corner "):
                    corner = line.split()[2].rstrip(":")
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"{path}: unparsed line: {line.rstrip()}")
                pin, kind, buffers, slack, without = fields
                rows.append((kind, int(buffers), float(slack), float(without)))
        if corner is None or not rows:
            sys.exit(f"{path}: no corner heading or no ends")
        for kind in sorted({row[0] for row in rows}):
            group = [row for row in rows if row[0] == kind]
            slacks = [row[2] for row in group]
            without = [row[3] for row in group]
            needed = sum(1 for value in without if value < margin)
            print(f"{corner:8} {kind:12} {len(group):5d} {sum(row[1] for row in group):8d}"
                  f" {min(slacks):10.1f} {statistics.median(slacks):8.1f} {min(without):12.1f}"
                  f" {statistics.median(without):8.1f} {max(without):6.1f} {needed:10d}")
    print(f"'at margin': ends whose slack without their chain is under {margin} ps")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: hold_summary.py MARGIN_PS REPORT...")
    main(float(sys.argv[1]), sys.argv[2:])
