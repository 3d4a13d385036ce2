#!/usr/bin/env python3
"""Compare the abstracts of the two speed grades: the macro's size and every
pin's direction, use, layers and shapes must be equal, so that either
grade's LEF drops into the same place in the chip's floorplan.

compare_lef_pins.py REFERENCE.lef OTHER.lef
Prints PIN COMPARE PASS or PIN COMPARE FAIL with each difference."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO ... END section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {macro.group(1)} has no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = found.group(1), found.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", block, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", block, re.M)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[-4:])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no PIN in macro {macro.group(1)}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, other = sys.argv[1], sys.argv[2]
    try:
        name_a, size_a, pins_a = read_abstract(reference)
        name_b, size_b, pins_b = read_abstract(other)
    except (OSError, ValueError) as error:
        print(f"PIN COMPARE FAIL: could not read ({error})")
        return 1
    differences = []
    if name_a != name_b:
        differences.append(f"macro {name_a} against {name_b}")
    if size_a != size_b:
        differences.append(f"size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            differences.append(f"pin {pin} is missing from {other}")
        elif pin not in pins_a:
            differences.append(f"pin {pin} is missing from {reference}")
        elif pins_a[pin] != pins_b[pin]:
            differences.append(f"pin {pin}: {pins_a[pin]} against {pins_b[pin]}")
    for difference in differences:
        print(f"  FAIL {difference}")
    if differences:
        print(f"PIN COMPARE FAIL: {len(differences)} differences between {reference} and {other}")
        return 1
    print(f"PIN COMPARE PASS: {len(pins_a)} pins of {name_a} ({size_a[0]} x {size_a[1]} um) equal in "
          f"{reference} and {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
