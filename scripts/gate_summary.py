#!/usr/bin/env python3
"""Summary of the clock-gate timing reports of make gate_timing, one per corner."""
import re
import sys
from collections import defaultdict


def read(path):
    sections = {}
    rows = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("gate", "macro", "table"):
            rows = sections.setdefault(fields[0], [])
            header = fields
            continue
        if rows is None or len(fields) != len(header):
            sys.exit(f"gate_summary: {path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(header, fields)))
    for section in ("gate", "macro", "table"):
        if not sections.get(section):
            sys.exit(f"gate_summary: {path} has no {section} rows")
    return sections


def kind(name):
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name).replace(".u_icg", "")


reports = {re.search(r"_([A-Z]+)\.tsv$", path).group(1): read(path) for path in sys.argv[1:]}
corners = list(reports)

print("Clock gates by kind: count, clock arrival range, worst enable setup and hold (ps)")
for corner in corners:
    groups = defaultdict(list)
    for row in reports[corner]["gate"]:
        groups[kind(row["gate"])].append(row)
    print(f"  {corner}")
    for name, rows in sorted(groups.items()):
        arrivals = [float(row["clock_arrival"]) for row in rows]
        setup = min(float(row["enable_setup"]) for row in rows)
        hold = min(float(row["enable_hold"]) for row in rows)
        print(f"    {name:62s} {len(rows):3d}  {min(arrivals):6.1f} to {max(arrivals):6.1f}"
              f"  setup {setup:7.1f}  hold {hold:6.1f}")

print("Macros: clock arrival at the pin, at its gate and at the unit's registers (mean);"
      " worst input setup and hold, read data setup (ps)")
for corner in corners:
    print(f"  {corner}")
    for row in reports[corner]["macro"]:
        print(f"    {row['macro']:45s} {row['clock_pin']}  pin {row['pin_arrival']:>6s}  gate {row['gate_arrival']:>6s}"
              f"  registers {row['register_arrival']:>6s}  in setup {row['input_setup']:>6s}"
              f"  hold {row['input_hold']:>5s}  read {row['read_setup']:>6s}")

print("Table update loop, write register setup (ps)")
for corner in corners:
    print("  " + corner + ": " + ", ".join(f"{row['table']} {row['write_register_setup']}"
                                           for row in reports[corner]["table"]))
