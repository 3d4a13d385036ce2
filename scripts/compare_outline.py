#!/usr/bin/env python3
"""Compare a layout's outline with a reference layout's, from their DEFs:
the die, the rows, every macro's name, master, place and orientation, every
pin's name, direction, layer, shape and place, and the power grid's special
wiring. Revision B must keep release 1.4's 1.0 GHz block in all of these.

compare_outline.py REFERENCE.def OTHER.def
Prints OUTLINE COMPARE PASS, or OUTLINE COMPARE FAIL with each difference;
a DEF without one of the sections fails."""
import re
import sys

MACRO_MASTERS = ("fakeregfile_128x64", "fakeregfile_64x64")


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no {name} section")
    return found.group(1)


def statements(body):
    """The section's statements, each from '- ' to ';', with spacing made even."""
    return [" ".join(item.split()) for item in re.findall(r"^\s*-\s.*?;\s*$", body, re.S | re.M)]


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    if not die or not rows:
        raise ValueError(f"{path}: no DIEAREA or no ROW")
    macros = {}
    for item in statements(section(text, "COMPONENTS", path)):
        words = item.split()
        if words[2] in MACRO_MASTERS:
            macros[words[1]] = " ".join(words[2:])
    pins = {}
    for item in statements(section(text, "PINS", path)):
        pins[item.split()[1]] = item
    grid = {}
    for item in statements(section(text, "SPECIALNETS", path)):
        grid[item.split()[1]] = item
    if not macros or not pins or not grid:
        raise ValueError(f"{path}: no macros, pins or special nets")
    return {"die": die.group(0), "rows": rows, "macros": macros, "pins": pins, "grid": grid}


def compare_dicts(what, reference, other, failures):
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            failures.append(f"{what} {name}: missing")
        elif name not in reference:
            failures.append(f"{what} {name}: not in the reference")
        elif reference[name] != other[name]:
            failures.append(f"{what} {name}: '{other[name][:160]}' against '{reference[name][:160]}'")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        reference, other = (read(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"OUTLINE COMPARE FAIL: {error}")
        return 1
    failures = []
    if reference["die"] != other["die"]:
        failures.append(f"die: {other['die']} against {reference['die']}")
    if reference["rows"] != other["rows"]:
        failures.append(f"rows: {len(other['rows'])} rows against {len(reference['rows'])}, or placed apart")
    compare_dicts("macro", reference["macros"], other["macros"], failures)
    compare_dicts("pin", reference["pins"], other["pins"], failures)
    compare_dicts("power net", reference["grid"], other["grid"], failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(other['macros'])} macros, {len(other['pins'])} pins, {len(other['rows'])} rows and "
          f"{len(other['grid'])} power nets compared with {sys.argv[1]}")
    print("OUTLINE COMPARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
