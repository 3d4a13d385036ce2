#!/usr/bin/env python3
"""Slack on the flow's extraction against sign-off's parasitics, from scripts/extraction_delta.tcl."""
import argparse
import math
import os
import re
import sys

CHECKS = [("func", "setup", "slow"), ("func", "hold", "fast"), ("shift", "setup", "slow"), ("shift", "hold", "fast")]
SOURCES = ("flow", "signoff")
HEADER = re.compile(r"^# extraction delta: (setup|hold), corner (slow|fast), parasitics (flow|placement|signoff), times in ps$")
ANNOTATION = re.compile(r"^# unannotated drivers: ([0-9]+), partially: ([0-9]+)$")
WORST = re.compile(r"^# worst slack: (-?[0-9]+\.[0-9]+)$")
ROW = re.compile(r"^(\S+)\t(-?[0-9]+\.[0-9]+)$")
COUNT = re.compile(r"^# endpoints: ([0-9]+)$")


class Report:
    def __init__(self, path, mode, check, corner, source):
        self.path = path
        self.slack = {}
        self.worst = None
        self.unannotated = None
        self.database = None
        self.rows = 0
        count = None
        header = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                where = f"{path}:{number}"
                line = line.rstrip("\n")
                if count is not None:
                    raise ValueError(f"{where}: cannot read '{line}' after the endpoint count")
                found = HEADER.match(line)
                if found:
                    if found.groups() != (check, corner, source):
                        raise ValueError(f"{where}: header of another check, corner or source: {line}")
                    header = True
                    continue
                if not header:
                    raise ValueError(f"{where}: cannot read '{line}' before the header")
                if line.startswith("# database "):
                    self.database = line[len("# database "):]
                    continue
                if line.startswith("# constraints "):
                    if os.path.basename(line) != f"{mode}.sdc":
                        raise ValueError(f"{where}: constraints of another mode: {line}")
                    continue
                if line.startswith("# parasitics "):
                    continue
                found = ANNOTATION.match(line)
                if found:
                    self.unannotated, partial = int(found.group(1)), int(found.group(2))
                    if partial:
                        raise ValueError(f"{where}: {partial} drivers are partially annotated")
                    continue
                found = WORST.match(line)
                if found:
                    self.worst = float(found.group(1))
                    continue
                found = COUNT.match(line)
                if found:
                    count = int(found.group(1))
                    continue
                found = ROW.match(line)
                if not found:
                    raise ValueError(f"{where}: cannot read '{line}'")
                pin, slack = found.group(1), float(found.group(2))
                # An endpoint that several path groups reach keeps its worst slack
                self.slack[pin] = min(slack, self.slack.get(pin, slack))
                self.rows += 1
        if not header:
            raise ValueError(f"{path}: no extraction delta header")
        if count is None:
            raise ValueError(f"{path}: no endpoint count at the end; the timing session may have stopped")
        if self.worst is None or self.unannotated is None or self.database is None:
            raise ValueError(f"{path}: no worst slack, annotation or database line")
        if not self.slack or count != self.rows:
            raise ValueError(f"{path}: {count} endpoints counted, but {self.rows} rows read")
        if abs(min(self.slack.values()) - self.worst) > 0.011:
            raise ValueError(f"{path}: worst slack {self.worst} is not the worst row's {min(self.slack.values())}")


def compare(directory, mode, check, corner, ends):
    flow, signoff = (Report(os.path.join(directory, f"{mode}_{check}_{source}.tsv"), mode, check, corner, source)
                     for source in SOURCES)
    if flow.database != signoff.database:
        raise ValueError(f"{directory}: {mode} {check} timed {flow.database} and {signoff.database}")
    if flow.unannotated != signoff.unannotated:
        raise ValueError(f"{directory}: {mode} {check}: {flow.unannotated} unannotated drivers on the flow's "
                         f"extraction, {signoff.unannotated} on sign-off's parasitics")
    if len(signoff.slack) < ends:
        raise ValueError(f"{signoff.path}: {len(signoff.slack)} endpoints, fewer than {ends}")
    worst_ends = sorted(signoff.slack, key=lambda pin: (signoff.slack[pin], pin))[:ends]
    for pin in worst_ends:
        if pin not in flow.slack:
            raise ValueError(f"{flow.path}: {pin} has no slack on the flow's extraction")
    delta = [flow.slack[pin] - signoff.slack[pin] for pin in worst_ends]
    mean = sum(delta) / len(delta)
    shortfall = max(delta)
    every = [flow.slack[pin] - slack for pin, slack in signoff.slack.items() if pin in flow.slack]
    return {
        "mode": mode, "check": check, "flow": flow.worst, "signoff": signoff.worst, "shortfall": shortfall,
        "end": worst_ends[delta.index(shortfall)], "mean": mean,
        "sd": math.sqrt(sum((value - mean) ** 2 for value in delta) / len(delta)),
        "low": min(delta), "every": max(every), "database": flow.database,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", type=int, default=50)
    parser.add_argument("--hold-allowance", type=float, required=True)
    parser.add_argument("directories", nargs="+")
    arguments = parser.parse_args()
    try:
        results = [(directory, compare(directory, mode, check, corner, arguments.ends))
                   for directory in arguments.directories for mode, check, corner in CHECKS]
    except (OSError, ValueError) as error:
        print(f"EXTRACTION DELTA FAIL: {error}")
        return 1

    print(f"Slack in ps, flow's extraction against sign-off's parasitics; the difference (flow minus sign-off) "
          f"over the {arguments.ends} worst ends by sign-off")
    columns = "{:<6} {:<6} {:>8} {:>9} {:>10} {:>7} {:>6} {:>7} {:>10}  {}"
    previous = None
    for directory, row in results:
        if directory != previous:
            print(f"\n{row['database']}")
            print(columns.format("mode", "check", "flow", "sign-off", "shortfall", "mean", "sd", "lowest",
                                 "all ends", "end of the largest shortfall"))
            previous = directory
        print(columns.format(row["mode"], row["check"], f"{row['flow']:+.2f}", f"{row['signoff']:+.2f}",
                             f"{row['shortfall']:+.2f}", f"{row['mean']:+.2f}", f"{row['sd']:.2f}",
                             f"{row['low']:+.2f}", f"{row['every']:+.2f}", row["end"]))

    # A repair that meets a margin on the flow's extraction leaves at least
    # the margin less the largest shortfall on sign-off's parasitics.
    setup = max(0.0, max(row["shortfall"] for _, row in results if row["check"] == "setup"))
    hold = max(0.0, max(row["shortfall"] for _, row in results if row["check"] == "hold"))
    print(f"\nSetup margin for 0 ps on sign-off's parasitics: at least {setup:.2f} ps")
    print(f"Hold margin for {arguments.hold_allowance:g} ps on sign-off's parasitics: "
          f"at least {arguments.hold_allowance + hold:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
