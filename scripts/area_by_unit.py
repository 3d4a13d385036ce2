#!/usr/bin/env python3
"""Standard-cell area by class and by unit, at the floorplan and after routing.

Each master's area is its LEF SIZE. Registers, clock gates and macros belong
to the unit of their name, and a logic cell's area is shared out equally
among the units of the registers, gates, macros and output ports that its
outputs reach, as in the power report. Hold buffers, clock-tree buffers and
the scan-enable tree stand on lines of their own in both tables. Macros,
tap, filler and decap cells are left out of the split.
"""
import argparse
import re
import sys
from collections import defaultdict

from block_units import read_connections, unit_of, unit_reach
from check_floorplan import PHYSICAL, read_def, read_lef, utilization

CLASSES = ("registers", "clock gates", "inverters", "buffers", "logic",
           "hold buffers", "clock-tree buffers", "scan-enable tree")
OWN_LINES = ("hold buffers", "clock-tree buffers", "scan-enable tree")
QN_INVERTERS = "  of them behind register QN"
QN_BOTH = "    QN read directly too"
QN_COPIES = "    only to register inputs, ports"
QN_LOGIC = "    only to logic through it"
QN_LINES = (QN_INVERTERS, QN_BOTH, QN_COPIES, QN_LOGIC)
OUTSIDE = ("table macros", "delay macro", "tap cells", "filler cells", "decap cells")

# Names given by the hold repair, the tree builder, the macro clock buffers
# (<macro>_<pin>_buffer) and the scan-enable tree of the clock-tree hooks.
# The scan_out port buffers of the stitching end in _buffer too, but are
# plain port buffers and count as buffers.
HOLD = re.compile(r"^hold\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)|clk_buffer$")
SCAN_ENABLE = re.compile(r"^(scan_en_tree_|scan_enable_)")

REGISTERS = ("DFF", "SDF", "DLL")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(\s+\+\s.*)?\s*;", re.S)


class Fail(Exception):
    pass


def read_components(path, text):
    """Instance to master, from a COMPONENTS section read statement by statement."""
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not header or end < header.end():
        raise Fail(f"{path}: no COMPONENTS section")
    first = text.count("\n", 0, header.start()) + 1
    components = {}
    statement = ""
    start = 0
    for number, line in enumerate(text[header.end():end].split("\n")[1:], first + 1):
        words = line.strip()
        if not words:
            continue
        if not statement:
            if not words.startswith("-"):
                raise Fail(f"{path}:{number}: cannot read COMPONENTS line '{words}'")
            start = number
        statement += " " + words
        if not words.endswith(";"):
            continue
        match = COMPONENT.fullmatch(statement.strip())
        if not match:
            raise Fail(f"{path}:{start}: cannot read COMPONENTS line '{statement.strip()}'")
        name = match[1].replace("\\", "")
        if name in components:
            raise Fail(f"{path}:{start}: instance {name} is listed twice")
        components[name] = match[2]
        statement = ""
    if statement:
        raise Fail(f"{path}:{start}: COMPONENTS statement without its ';'")
    if len(components) != int(header[1]):
        raise Fail(f"{path}: COMPONENTS announces {header[1]} instances, {len(components)} read")
    return components


def cell_class(name, master):
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK_TREE.search(name):
        return "clock-tree buffers"
    if SCAN_ENABLE.match(name):
        return "scan-enable tree"
    if master.startswith(REGISTERS):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


def outside_line(name, master, lef):
    if lef[master]["class"].startswith("BLOCK"):
        return "delay macro" if name.startswith("u_delay.") else "table macros"
    for prefix, line in (("TAPCELL", "tap cells"), ("FILLER", "filler cells"), ("DECAP", "decap cells")):
        if master.startswith(prefix):
            return line
    return None


def read_layout(path, lef):
    """Components, connections and utilization of a DEF, each checked."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(f"{path}: {error.strerror}") from None
    components = read_components(path, text)
    unknown = sorted({master for master in components.values() if master not in lef})
    if unknown:
        more = f", nor are {len(unknown) - 1} more" if len(unknown) > 1 else ""
        raise Fail(f"{path}: master {unknown[0]} is in no LEF{more}")
    try:
        connections = read_connections(path, text)
    except ValueError as error:
        raise Fail(str(error)) from None
    if connections.masters != components:
        raise Fail(f"{path}: COMPONENTS read two ways disagree")
    try:
        design = read_def(path)
        core, percent = utilization(design, lef)
    except (ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        raise Fail(f"{path}: no utilization ({type(error).__name__}: {error})") from None
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return {"path": path, "components": components, "connections": connections,
            "core_area": core_area, "percent": percent}


def split_layout(layout, lef):
    path = layout["path"]
    components = layout["components"]
    connections = layout["connections"]

    # Areas in nm2, so that the sums are exact
    def area(master):
        width, height = lef[master]["size"]
        return round(width * 1000) * round(height * 1000)

    classes = {line: [0, 0] for line in CLASSES + QN_LINES}
    outside = {line: [0, 0] for line in OUTSIDE}
    kind = {}
    for name, master in components.items():
        line = outside_line(name, master, lef)
        if line:
            outside[line][0] += 1
            outside[line][1] += area(master)
            continue
        kind[name] = cell_class(name, master)
        classes[kind[name]][0] += 1
        classes[kind[name]][1] += area(master)

    # Standard cells as the floorplan check counts them
    cells = [master for master in components.values()
             if not lef[master]["class"].startswith("BLOCK") and not PHYSICAL.match(master)]
    total = [len(cells), sum(area(master) for master in cells)]

    # Inverters on a register's QN, by what else reads QN and what the
    # inverter drives. Only an inverter whose QN has no other reader and
    # that drives register inputs and ports alone could go by storing the
    # complement. Scan inputs do not count as readers, since the chains
    # take either polarity.
    output_net = {inst: net for net, (inst, _) in connections.drivers.items()}
    for net, (driver, pin) in connections.drivers.items():
        if pin != "QN" or not components.get(driver, "").startswith(REGISTERS):
            continue
        readers = [(load, load_pin) for load, load_pin in connections.loads.get(net, []) if load_pin != "SI"]
        inverters = [load for load, _ in readers if kind.get(load) == "inverters"]
        for load in inverters:
            if len(inverters) < len(readers):
                line = QN_BOTH
            elif all(load_pin == "SI" or (other == "PIN") or
                     (components.get(other, "").startswith(REGISTERS) and load_pin == "D")
                     for other, load_pin in connections.loads.get(output_net.get(load), [])):
                line = QN_COPIES
            else:
                line = QN_LOGIC
            for counted in (QN_INVERTERS, line):
                classes[counted][0] += 1
                classes[counted][1] += area(components[load])
    parts = [sum(classes[line][index] for line in QN_LINES[1:]) for index in (0, 1)]
    if parts != classes[QN_INVERTERS]:
        raise Fail(f"{path}: the inverters behind QN do not add up by their readers")

    # Units: cells, area and the area of the unit's own registers and gates
    ends = unit_reach(connections)
    units = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, line in kind.items():
        cell_area = area(components[name])
        if line in OWN_LINES:
            units[line][0] += 1
            units[line][1] += cell_area
        elif line in ("registers", "clock gates"):
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += cell_area
            unit[2] += cell_area
        else:
            reached = ends(name) or {"unloaded logic"}
            for unit in reached:
                units[unit][0] += 1 / len(reached)
                units[unit][1] += cell_area / len(reached)

    # Sums
    summed = [sum(classes[line][0] for line in CLASSES), sum(classes[line][1] for line in CLASSES)]
    if summed != total:
        raise Fail(f"{path}: the classes hold {summed[0]} cells and {summed[1] / 1e6:.3f} um2, "
                   f"the standard cells {total[0]} and {total[1] / 1e6:.3f} um2")
    unit_area = sum(values[1] for values in units.values())
    if abs(unit_area - total[1]) > 1e-6 * total[1]:
        raise Fail(f"{path}: the units hold {unit_area / 1e6:.3f} um2, the standard cells {total[1] / 1e6:.3f} um2")
    macro_area = outside["table macros"][1] + outside["delay macro"][1]
    own_percent = 100.0 * (total[1] + macro_area) / 1e6 / layout["core_area"]
    if abs(own_percent - layout["percent"]) > 1e-6:
        raise Fail(f"{path}: utilization {own_percent:.4f}% from the split, "
                   f"{layout['percent']:.4f}% as the floorplan check counts")

    tap_percent = own_percent + 100.0 * outside["tap cells"][1] / 1e6 / layout["core_area"]
    return {"classes": classes, "outside": outside, "total": total, "units": units,
            "core_area": layout["core_area"], "percent": layout["percent"], "tap_percent": tap_percent}


def report(floorplan, routed, paths, table):
    # Rows of both layouts: cells, area and, for units, the area of their own
    # registers and gates
    rows = []
    for line in CLASSES[:3] + QN_LINES + CLASSES[3:]:
        section = "part of a class" if line in QN_LINES else "class"
        rows.append((section, line, floorplan["classes"][line] + [None], routed["classes"][line] + [None]))
    rows.append(("total", "standard cells", floorplan["total"] + [None], routed["total"] + [None]))
    for line in OUTSIDE:
        rows.append(("outside the split", line, floorplan["outside"][line] + [None],
                     routed["outside"][line] + [None]))
    empty = [0.0, 0.0, 0.0]
    order = sorted(set(floorplan["units"]) | set(routed["units"]),
                   key=lambda unit: (unit in OWN_LINES, -routed["units"].get(unit, empty)[1]))
    for unit in order:
        rows.append(("unit", unit, floorplan["units"].get(unit, empty), routed["units"].get(unit, empty)))
    utilization_rows = (("utilization, cells and macros", "percent"),
                        ("utilization with tap cells", "tap_percent"))

    # Printed tables
    print(f"floorplan DEF {paths[0]}")
    print(f"routed DEF    {paths[1]}")
    print()
    print(f"{'by class (um2)':34s} {'floorplan':>16s} {'routed':>16s} {'difference':>16s}")
    print(f"{'':34s}" + f" {'cells':>7s} {'area':>8s}" * 3)
    for section, name, before, after in rows:
        if section == "unit":
            continue
        if section == "total" or name == OUTSIDE[0]:
            print()
        print(f"{name:34s} {before[0]:7d} {before[1] / 1e6:8.1f} {after[0]:7d} {after[1] / 1e6:8.1f} "
              f"{after[0] - before[0]:+7d} {(after[1] - before[1]) / 1e6:+8.1f}")
    print()
    print(f"{'core area from the rows (um2)':34s} {floorplan['core_area']:16.1f} {routed['core_area']:16.1f}")
    for label, key in utilization_rows:
        print(f"{label:34s} {floorplan[key]:15.2f}% {routed[key]:15.2f}% {routed[key] - floorplan[key]:+15.2f}%")
    print()
    print(f"{'by unit (um2)':50s} {'floorplan':>23s} {'routed':>23s} {'difference':>16s}")
    print(f"{'':50s}" + f" {'cells':>6s} {'area':>7s} {'own seq':>8s}" * 2 + f" {'area':>7s} {'own seq':>8s}")
    for section, name, before, after in rows:
        if section == "unit":
            print(f"{name:50s} {before[0]:6.0f} {before[1] / 1e6:7.1f} {before[2] / 1e6:8.1f} "
                  f"{after[0]:6.0f} {after[1] / 1e6:7.1f} {after[2] / 1e6:8.1f} "
                  f"{(after[1] - before[1]) / 1e6:+7.1f} {(after[2] - before[2]) / 1e6:+8.1f}")
    print("own seq: the unit's registers and clock gates; the rest of its area is its share of the logic")

    # Table file
    def cells(value):
        return f"{value:d}" if isinstance(value, int) else f"{value:.1f}"

    def area(value):
        return "" if value is None else f"{value / 1e6:.3f}"

    columns = ("section", "name", "unit")
    for layout in ("floorplan", "routed", "difference"):
        columns += (f"{layout}_cells", layout, f"{layout}_own_sequential")
    with open(table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for section, name, before, after in rows:
            difference = [after[0] - before[0], after[1] - before[1],
                          None if before[2] is None else after[2] - before[2]]
            fields = [section, name.strip(), "um2"]
            for values in (before, after, difference):
                fields += [cells(values[0]), area(values[1]), area(values[2])]
            handle.write("\t".join(fields) + "\n")
        fields = ["core", "core area from the rows", "um2"]
        for value in (floorplan["core_area"], routed["core_area"], routed["core_area"] - floorplan["core_area"]):
            fields += ["", f"{value:.3f}", ""]
        handle.write("\t".join(fields) + "\n")
        for label, key in utilization_rows:
            fields = ["core", label, "%"]
            for value in (floorplan[key], routed[key], routed[key] - floorplan[key]):
                fields += ["", f"{value:.2f}", ""]
            handle.write("\t".join(fields) + "\n")
    print(f"table written to {table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("--routed", required=True, help="sign-off DEF after routing")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True, help="TSV file to write")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"AREA REPORT FAIL: LEF not read ({type(error).__name__}: {error})", file=sys.stderr)
        return 1
    try:
        layouts = [read_layout(path, lef) for path in (args.floorplan, args.routed)]
        floorplan, routed = (split_layout(layout, lef) for layout in layouts)
    except Fail as error:
        print(f"AREA REPORT FAIL: {error}", file=sys.stderr)
        return 1
    report(floorplan, routed, (args.floorplan, args.routed), args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
