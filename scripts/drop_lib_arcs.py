#!/usr/bin/env python3
"""Copy of a Liberty model with the timing groups of one pin taken out, a bad
input for the hand-off check."""
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"drop_lib_arcs: a group at offset {start} does not close")


source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
found = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
if not found:
    sys.exit(f"drop_lib_arcs: no pin {pin} in {source}")
start, end = found.start(), group_end(text, found.start())

group = text[start:end]
pieces, position = [], 0
for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", group, re.M):
    pieces.append(group[position:timing.start()])
    position = group_end(group, timing.start())
if not pieces:
    sys.exit(f"drop_lib_arcs: pin {pin} in {source} has no timing group")
pieces.append(group[position:])

open(target, "w").write(text[:start] + "".join(pieces) + text[end:])
print(f"drop_lib_arcs: {len(pieces) - 1} timing groups of {pin} left out")
