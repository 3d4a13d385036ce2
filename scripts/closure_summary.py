#!/usr/bin/env python3
"""Closure map: the setup and hold paths that scripts/closure_map.tcl wrote,
counted by path class and unit, with the worst slack of each class and the
cell and net delay of its worst path.

Reads MODE_CORNER.setup and MODE_CORNER.hold for the modes func and shift at
SS and FF. A path or line that it cannot read, a report without its header or
end count, or a count that differs from the paths read fails the run."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_units import unit_of  # noqa: E402

REPORTS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("func", "SS", "hold"), ("func", "FF", "setup"),
           ("shift", "SS", "setup"), ("shift", "FF", "hold"), ("shift", "SS", "hold"), ("shift", "FF", "setup")]
ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")
# Every other line that a path may hold; any line beyond these fails the run
NUMBER = r"-?[0-9.]+"
KNOWN = [re.compile(pattern) for pattern in (
    r"^\s*$", r"^-+$", r"^\s*Delay\s+Time\s+Description$", r"^Path Group: \S+$", r"^Path Type: (max|min)$",
    r"^\s*\((rising|falling) .* clocked by \S+\)$",
    rf"^\s*{NUMBER}\s+{NUMBER}\s+clock \S+ \((rise|fall) edge\)$",
    rf"^\s*{NUMBER}\s+{NUMBER}\s+clock network delay \((propagated|ideal)\)$",
    rf"^\s*{NUMBER}\s+{NUMBER}\s+(clock reconvergence pessimism|clock uncertainty|library (setup|hold) time"
    r"|output external delay)$",
    rf"^\s*{NUMBER}\s+{NUMBER}\s+[v^]\s+input external delay$",
    rf"^\s*{NUMBER}\s+data required time$",
    rf"^\s*{NUMBER}\s+[v^]\s+\S+\s+\(\S+\)\s*$",
)]
ARRIVAL = re.compile(rf"^\s*{NUMBER}\s+data arrival time$")
COUNT = re.compile(r"^# endpoints under the limit: ([0-9]+)$")


class Path:
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.rows = []
        self.slack = None
        self.arrived = False

    def finish(self, where):
        if not self.rows or self.slack is None:
            raise ValueError(f"{where}: path {self.start} to {self.end} has no rows or no slack")
        # The data path starts at the startpoint's row: a register's clock pin
        # or the input port
        first = 0
        for index, (_, _, pin, _) in enumerate(self.rows):
            if pin.split("/")[0] == self.start or pin == self.start:
                first = index
                break
        else:
            raise ValueError(f"{where}: startpoint {self.start} is on no row of its path")
        data = self.rows[first:]
        self.data_ps = data[-1][1] - data[0][1]
        self.cell_ps = self.net_ps = 0.0
        self.stages = 0
        self.cells = Counter()
        previous = instance(data[0][2])
        for delay, _, pin, cell in data[1:]:
            if instance(pin) == previous:
                self.cell_ps += delay
                self.stages += 1
                self.cells[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
            else:
                self.net_ps += delay
            previous = instance(pin)
        self.end_pin = data[-1][2]
        self.end_cell = data[-1][3]
        self.start_cell = data[0][3]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_report(path, check):
    paths = []
    current = None
    count = None
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            line = line.rstrip("\n")
            if line.startswith("# closure map:"):
                if f"# closure map: {check}," not in line or "times in ps" not in line:
                    raise ValueError(f"{where}: header of another check or unit: {line}")
                header = True
                continue
            found = COUNT.match(line)
            if found:
                count = int(found.group(1))
                continue
            if line.startswith(("# database ", "# parasitics ", "# constraints ")):
                continue
            if line.startswith("#"):
                raise ValueError(f"{where}: cannot read '{line}'")
            if line.startswith("Startpoint: "):
                if current is not None:
                    raise ValueError(f"{where}: a new path starts before the last one's slack")
                start = line.split()[1]
                current = Path(start, None)
                continue
            if line.startswith("Endpoint: "):
                if current is None:
                    raise ValueError(f"{where}: endpoint outside a path")
                current.end = line.split()[1]
                continue
            if current is None:
                if line.strip() and line != "No paths found.":
                    raise ValueError(f"{where}: cannot read '{line}' outside a path")
                continue
            found = ROW.match(line)
            if found:
                # Rows after the arrival time belong to the capture clock
                if not current.arrived:
                    current.rows.append((float(found.group(1)), float(found.group(2)), found.group(4),
                                         found.group(5)))
                continue
            if ARRIVAL.match(line):
                current.arrived = True
                continue
            found = SLACK.match(line)
            if found:
                current.slack = float(found.group(1))
                current.finish(where)
                paths.append(current)
                current = None
                continue
            if not any(pattern.match(line) for pattern in KNOWN):
                raise ValueError(f"{where}: cannot read '{line}'")
    if not header:
        raise ValueError(f"{path}: no closure map header")
    if count is None:
        raise ValueError(f"{path}: no endpoint count at the end; the timing session may have stopped")
    if current is not None:
        raise ValueError(f"{path}: the last path has no slack")
    if count != len(paths):
        raise ValueError(f"{path}: {count} endpoints under the limit, but {len(paths)} paths read")
    return paths


def path_class(path, mode):
    start, end, pin = path.start, path.end, path.end_pin
    if pin.endswith("/SI"):
        return "scan links"
    if start.startswith("fir_"):
        return "fir_ inputs"
    if start.startswith("ring_") or end.startswith("ring_"):
        return "ring_ ports"
    if end.startswith("ffe_"):
        return "ffe_ outputs"
    if start.startswith(("scan_", "rst_")) or end.startswith("scan_"):
        return "scan and reset ports"
    if path.start_cell.startswith("fakeregfile"):
        return "macro outputs"
    if path.end_cell.startswith("fakeregfile"):
        return "macro inputs"
    if path.end_cell.startswith("ICG"):
        return "clock gate enables"
    if ".half_x1[" in end:
        return "X0 product former"
    if ".weighted_x2[" in end:
        return "X1 multiply"
    if ".volterra_rounded_x3[" in end:
        return "X2 adder tree"
    if ".u_pair.res[" in end or ".weight_sign[" in end or ".table_negative" in end:
        return "X3 estimate and residual"
    if ".u_table.write_entry[" in end:
        return "U0 table loop"
    if ".u_volterra.product[" in end and ".weight[" in end:
        return "U0 weight update"
    return "other: " + unit_of(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--period", type=float, required=True, help="core period in ps, for the header")
    args = parser.parse_args()

    try:
        reports = {}
        for mode, corner, check in REPORTS:
            reports[(mode, corner, check)] = read_report(os.path.join(args.folder, f"{mode}_{corner}.{check}"), check)
    except (OSError, ValueError) as error:
        print(f"CLOSURE MAP FAIL: {error}")
        return 1

    print(f"Closure map at a core period of {args.period:.0f} ps (times in ps)")
    print()
    for (mode, corner, check), paths in reports.items():
        failing = [path for path in paths if path.slack < 0]
        worst = min((path.slack for path in paths), default=None)
        print(f"{mode} {check} at {corner}: {len(paths)} endpoints read, {len(failing)} under 0, "
              + (f"worst {worst:+.1f}, total {sum(p.slack for p in failing):+.1f}" if paths else "none near 0"))
    print()

    for (mode, corner, check) in [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")]:
        paths = reports[(mode, corner, check)]
        if not paths:
            continue
        classes = defaultdict(list)
        for path in paths:
            classes[path_class(path, mode)].append(path)
        print(f"{mode} {check} at {corner}, by path class (endpoints under 0 and read; worst path's slack, "
              "data path, cell and net delay, cell stages and commonest cells)")
        print(f"  {'class':44s} {'<0':>5s} {'read':>5s} {'worst':>7s} {'data':>6s} {'cells':>6s} {'nets':>5s} "
              f"{'stages':>6s}  commonest cells")
        for name, members in sorted(classes.items(), key=lambda item: min(p.slack for p in item[1])):
            worst = min(members, key=lambda p: p.slack)
            common = ", ".join(f"{cell} {n}" for cell, n in worst.cells.most_common(3))
            print(f"  {name:44s} {sum(p.slack < 0 for p in members):5d} {len(members):5d} {worst.slack:+7.1f} "
                  f"{worst.data_ps:6.1f} {worst.cell_ps:6.1f} {worst.net_ps:5.1f} {worst.stages:6d}  {common}")
        units = Counter(unit_of(path.end) for path in paths if path.slack < 0)
        if units:
            print("  endpoints under 0 by unit: " + ", ".join(f"{unit} {n}" for unit, n in units.most_common()))
        print(f"  five worst paths:")
        for path in sorted(paths, key=lambda p: p.slack)[:5]:
            print(f"    {path.slack:+7.1f}  {path.start} -> {path.end_pin}  [{path_class(path, mode)}; "
                  f"{unit_of(path.end)}]")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
