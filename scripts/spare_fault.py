#!/usr/bin/env python3
"""Copy of a placed DEF with one spare cell fault, a bad input for the spare checks.

Usage: spare_fault.py open PLACED.def FAULTY.def INSTANCE PIN
           the pin leaves its tie net and is left open
       spare_fault.py named PLACED.def FAULTY.def
           the first scan flop takes the spare prefix
"""
import re
import sys

PREFIX = "spare_"

kind, source, target = sys.argv[1:4]
text = open(source).read()
nets = text.index("\nNETS ")

if kind == "open" and len(sys.argv) == 6:
    instance, pin = sys.argv[4:6]
    connection = f" ( {instance} {pin} )"
    at = text.find(connection, nets)
    if at < 0:
        sys.exit(f"spare_fault: {instance} {pin} is on no net in {source}")
    text = text[:at] + text[at + len(connection):]
    note = f"{instance}/{pin} left open"
elif kind == "named" and len(sys.argv) == 4:
    flop = re.search(r"^\s+- (?!" + PREFIX + r")(\S+) SDF\S+ ", text[:nets], re.M)
    if not flop:
        sys.exit(f"spare_fault: no scan flop in {source}")
    name = flop[1]
    head = text[:flop.start(1)] + PREFIX + text[flop.start(1):nets]
    tail = re.sub(r"\( " + re.escape(name) + " ", "( " + PREFIX + name.replace("\\", "\\\\") + " ", text[nets:])
    text = head + tail
    note = f"{name} renamed {PREFIX}{name}"
else:
    sys.exit(__doc__)

open(target, "w").write(text)
print(f"spare fault: {note}")
