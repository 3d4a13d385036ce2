#!/usr/bin/env python3
"""Rows of the committed pin table against a table regenerated from the hand-off."""
import re
import sys
from pathlib import Path

ROW_START = re.compile(r"^   \* -(?: (.*))?$")
CELL = re.compile(r"^     -(?: (.*))?$")
BUS = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    first = next((index for index, line in enumerate(lines) if ROW_START.match(line)), None)
    if first is None:
        raise ValueError(f"{path}: no list-table rows")
    rows = []
    for number, line in enumerate(lines[first:], first + 1):
        start, cell = ROW_START.match(line), CELL.match(line)
        if start:
            rows.append([start[1] or ""])
        elif cell:
            rows[-1].append(cell[1] or "")
        else:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
    header, rows = rows[0], rows[1:]
    if not rows or any(len(row) != len(header) for row in rows):
        raise ValueError(f"{path}: rows do not all have the {len(header)} cells of the header")
    return lines[:first], header, [(row[0].strip("`"), row[1:]) for row in rows]


def pins_of(row):
    bus = BUS.match(row)
    if not bus:
        return [row]
    msb, lsb = int(bus[2]), int(bus[3])
    step = 1 if msb >= lsb else -1
    return [f"{bus[1]}[{bit}]" for bit in range(lsb, msb + step, step)]


def main():
    committed_path, regenerated_path = sys.argv[1], sys.argv[2]
    make_command = sys.argv[3] if len(sys.argv) > 3 else "make pin_table"
    try:
        committed = read_table(committed_path)
        regenerated = read_table(regenerated_path)
    except (OSError, ValueError) as error:
        print(f"FAIL pin table: {error}")
        return 1
    preamble, header, row_list = committed
    new_preamble, new_header, new_row_list = regenerated
    rows, new_rows = dict(row_list), dict(new_row_list)

    problems = []
    if preamble != new_preamble or header != new_header:
        problems.append("the header lines or the column titles differ from the generator's")

    # Rows by their pins, in the generator's order
    differing = []
    for name in list(new_rows) + [name for name in rows if name not in new_rows]:
        if name not in rows:
            problems.append(f"{name} is in the hand-off but not in {committed_path}: "
                            + " | ".join(new_rows[name]))
        elif name not in new_rows:
            problems.append(f"{name} is in {committed_path} but not in the hand-off: "
                            + " | ".join(rows[name]))
        elif rows[name] != new_rows[name]:
            for title, old, new in zip(header[1:], rows[name], new_rows[name]):
                if old != new:
                    problems.append(f"{name}: {title} is {new or 'empty'} in the hand-off, "
                                    f"{old or 'empty'} in {committed_path}")
        else:
            continue
        differing.append(name)
    if not differing and list(rows) != list(new_rows):
        problems.append("the rows are in another order than the generator's")

    # Every pin of the LEF is in exactly one row
    pins = [pin for name, _ in row_list for pin in pins_of(name)]
    new_pins = {pin for name in new_rows for pin in pins_of(name)}
    missing = sorted(new_pins - set(pins))
    twice = sorted({pin for pin in pins if pins.count(pin) > 1})
    if missing:
        problems.append(f"{len(missing)} pin(s) of the hand-off LEF not in {committed_path}: {', '.join(missing)}")
    if twice:
        problems.append(f"pin(s) in more than one row of {committed_path}: {', '.join(twice)}")

    for problem in problems:
        print(f"FAIL pin table: {problem}")
    if problems:
        print(f"FAIL pin table: {committed_path} disagrees with the hand-off"
              + (f" at {', '.join(differing)}" if differing else "")
              + f"; regenerate it with {make_command}")
        return 1
    print(f"PASS pin table: {len(row_list)} rows for {len(pins)} pins agree with the hand-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
