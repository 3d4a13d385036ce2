#!/usr/bin/env python3
"""Power of the sign-off's workload run by unit, from its instance table and the sign-off DEF.

    power_by_unit.py INSTANCES.tsv LAYOUT.def

Registers, clock gates and macros belong to the unit of their name. A logic
cell's power is shared out equally among the units of the registers, gates,
macros and output ports that its outputs reach, so each unit carries the
logic in front of its registers. Clock-tree and hold buffers are counted on
their own lines.
"""
import re
import sys
from collections import defaultdict

from block_units import SEQUENTIAL, read_connections, unit_of, unit_reach

SKIPPED = ("FILL", "DECAP", "TAP")


def read_instances(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_by_unit: {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_by_unit: {path}:{number}: cannot read '{line.rstrip()}'")
            cells[fields[0]] = (fields[1], float(fields[5]))
    if not cells:
        sys.exit(f"power_by_unit: {path} lists no instance")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells = read_instances(sys.argv[1])
    try:
        connections = read_connections(sys.argv[2])
    except ValueError as error:
        sys.exit(f"power_by_unit: {error}")
    masters = connections.masters
    missing = [name for name in cells if name not in masters]
    if missing:
        sys.exit(f"power_by_unit: {len(missing)} instances of the table are not in the DEF, such as {missing[0]}")
    ends = unit_reach(connections)

    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (master, power) in cells.items():
        if master.startswith(SKIPPED) or power == 0.0:
            continue
        if master.startswith("fakeregfile_64x64") or (name.startswith("u_delay.") and master.startswith("fakeregfile_")):
            sums["delay macro (Liberty part)"][2] += power
        elif master.startswith("fakeregfile_128x64"):
            sums["table macros (Liberty part)"][2] += power
        elif re.match(r"^(clkbuf|clkload)", name) or name.endswith("clk_buffer"):
            sums["clock tree buffers"][2] += power
        elif re.match(r"^hold\d+$", name):
            sums["hold buffers"][2] += power
        elif master.startswith(SEQUENTIAL):
            sums[unit_of(name)][0] += power
        else:
            units = ends(name) or {"unloaded logic"}
            for unit in units:
                sums[unit][1] += power / len(units)

    total = sum(sum(values) for values in sums.values())
    print(f"{'unit':52s} {'registers':>10s} {'logic':>8s} {'other':>8s} {'total':>8s}  (mW)")
    for unit, (registers, logic, other) in sorted(sums.items(), key=lambda item: -sum(item[1])):
        print(f"{unit:52s} {registers * 1e3:10.3f} {logic * 1e3:8.3f} {other * 1e3:8.3f} "
              f"{(registers + logic + other) * 1e3:8.3f}")
    print(f"{'all cells and macros (Liberty)':52s} {'':10s} {'':8s} {'':8s} {total * 1e3:8.3f}")


main()
