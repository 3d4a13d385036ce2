#!/usr/bin/env python3
"""Copy of a LEF with one pin moved to the opposite edge, a bad input for the pin table comparison."""
import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
found = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.S | re.M)
if not size or not found:
    sys.exit(f"move_lef_pin: no SIZE or no pin {pin} in {source}")
width, height = float(size[1]), float(size[2])


# Each shape is turned half a turn about the die's centre
def turn(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    return f"RECT  {width - x1:.3f} {height - y1:.3f} {width - x0:.3f} {height - y0:.3f} ;"


block, count = re.subn(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", turn, found[0])
if count == 0:
    sys.exit(f"move_lef_pin: pin {pin} in {source} has no shape")
open(target, "w").write(text[:found.start()] + block + text[found.end():])
