#!/usr/bin/env python3
"""Setup slack on placement estimates before routing against sign-off's
parasitics of the finished layout, from scripts/extraction_delta.tcl, and
the power recovery's setup margin that follows from it.

estimate_summary.py --eco-margin PS [--ends N] DIRECTORY...

Each DIRECTORY holds func_setup_placement.tsv and func_setup_signoff.tsv
(and the same for shift). At the N worst register and macro ends by the placement estimate,
the ends that a recovery down to a margin brings to it, the difference is
the estimate minus sign-off; its largest value in the functional mode,
over every directory, added to the ECO's own setup margin, is the least margin at which the
ends the recovery spends stay above the ECO's margin at sign-off. Prints
ESTIMATE DELTA FAIL on any report that is missing, cut short or unread."""
import argparse
import math
import os
import sys

from extraction_summary import Report

MODES = ("func", "shift")


def compare(directory, mode, ends):
    placement, signoff = (Report(os.path.join(directory, f"{mode}_setup_{source}.tsv"), mode, "setup", "slow",
                                 source) for source in ("placement", "signoff"))
    if placement.database == signoff.database:
        raise ValueError(f"{directory}: {mode}: the estimate and sign-off timed one database, "
                         f"{placement.database}; the estimate is of the database before routing")
    # Port ends are timed against virtual clocks whose latency the sign-off
    # takes from the built tree and this session does not, so only register
    # and macro pins are compared.
    for report in (placement, signoff):
        report.slack = {pin: slack for pin, slack in report.slack.items() if "/" in pin}
        report.worst = min(report.slack.values(), default=None)
        if report.worst is None:
            raise ValueError(f"{report.path}: no register or macro endpoint")
    if len(placement.slack) < ends:
        raise ValueError(f"{placement.path}: {len(placement.slack)} endpoints, fewer than {ends}")
    worst_ends = sorted(placement.slack, key=lambda pin: (placement.slack[pin], pin))[:ends]
    for pin in worst_ends:
        if pin not in signoff.slack:
            raise ValueError(f"{signoff.path}: {pin} has no slack on sign-off's parasitics")
    delta = [placement.slack[pin] - signoff.slack[pin] for pin in worst_ends]
    mean = sum(delta) / len(delta)
    largest = max(delta)
    return {
        "mode": mode, "placement": placement.worst, "signoff": signoff.worst, "largest": largest,
        "end": worst_ends[delta.index(largest)], "mean": mean,
        "sd": math.sqrt(sum((value - mean) ** 2 for value in delta) / len(delta)), "low": min(delta),
        "estimated": placement.database, "signed": signoff.database,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", type=int, default=50)
    parser.add_argument("--eco-margin", type=float, required=True)
    parser.add_argument("directories", nargs="+")
    arguments = parser.parse_args()
    try:
        results = [(directory, compare(directory, mode, arguments.ends))
                   for directory in arguments.directories for mode in MODES]
    except (OSError, ValueError) as error:
        print(f"ESTIMATE DELTA FAIL: {error}")
        return 1

    print(f"Setup slack at SS in ps, placement estimate before routing against sign-off's parasitics of the "
          f"finished layout; the difference (estimate minus sign-off) over the {arguments.ends} worst ends "
          f"by the estimate")
    columns = "{:<6} {:>10} {:>9} {:>8} {:>7} {:>6} {:>7}  {}"
    previous = None
    for directory, row in results:
        if directory != previous:
            print(f"\nestimate on {row['estimated']}\nsign-off of {row['signed']}")
            print(columns.format("mode", "estimate", "sign-off", "largest", "mean", "sd", "lowest",
                                 "end of the largest difference"))
            previous = directory
        print(columns.format(row["mode"], f"{row['placement']:+.2f}", f"{row['signoff']:+.2f}",
                             f"{row['largest']:+.2f}", f"{row['mean']:+.2f}", f"{row['sd']:.2f}",
                             f"{row['low']:+.2f}", row["end"]))

    # The recovery times the layout's functional constraints only; the
    # shift mode's worst ends hold some 700 ps, out of its reach, and are
    # shown but not counted.
    largest = max(0.0, max(row["largest"] for _, row in results if row["mode"] == "func"))
    print(f"\nPower recovery margin (func ends): at least {arguments.eco_margin:g} ps (the ECO's) + "
          f"{largest:.2f} ps = {math.ceil(arguments.eco_margin + largest - 1e-9):d} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
