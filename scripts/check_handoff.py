#!/usr/bin/env python3
"""Agreement of the hand-off views with the top module's ports, their cell name and
die, and the arcs of each timing model against the ports' clocks."""
import argparse
import re
import sys
from pathlib import Path

# Nominal conditions of the ASAP7 corners (volts, degrees C)
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SPEED_ORDER = ["SS", "TT", "FF"]

# Timing models by mode, named as the hand-off writes them
MODES = {"func": "", "shift": "shift_"}
CLOCKS = ("clk_core", "clk_ring")

# Clock of each port's arcs: scan chains 0 to 7 shift on clk_core and chain 8
# on clk_ring
PORT_CLOCKS = [
    (re.compile(r"^(fir_|ffe_|rst_core_n$|scan_(in|out)\[[0-7]\]$)"), "clk_core"),
    (re.compile(r"^(ring_|rst_ring_n$|scan_(in|out)\[8\]$)"), "clk_ring"),
]
# Held by case analysis in both modes, so no model times it
UNTIMED = {"scan_en"}

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER\w*|FILLERxp5\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(", re.M)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for declaration in re.split(r",", header[0]):
        match = re.search(r"\b(input|output|inout)\b(.*?)(\w+)\s*\)?\s*;?\s*$", declaration, re.S)
        if not match:
            continue
        width = re.search(r"\[\s*([^:\]]+)\s*:\s*([^\]]+)\]", match[2])
        if width and not (width[1].strip().isdigit() and width[2].strip().isdigit()):
            raise ValueError(f"{path}: width of {match[3]} is not a plain number")
        msb, lsb = (int(width[1]), int(width[2])) if width else (None, None)
        for bit in expand(match[3], msb, lsb):
            ports[bit] = match[1]
    if not ports:
        raise ValueError(f"{path}: no ports found in module {top}")
    return ports


def lef_macro(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {cell}")
    return macro[1]


def lef_pins(path, cell):
    signals, supplies = {}, {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_macro(path, cell), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
        use = re.search(r"USE\s+(\w+)", pin[2])
        use = use[1].upper() if use else "SIGNAL"
        direction = direction[1].lower() if direction else "missing"
        if use in ("POWER", "GROUND"):
            supplies[pin[1]] = use
        else:
            signals[pin[1]] = direction
    return signals, supplies


def lef_size(path, cell):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_macro(path, cell), re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {cell} has no SIZE")
    return tuple(round(float(value) * 1000) for value in size.groups())


# Die of a DEF in nm, from the header alone
def def_die(path):
    units = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                if units is None:
                    raise ValueError(f"{path}: DIEAREA ahead of UNITS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 2:
                    raise ValueError(f"{path}: cannot read {line.strip()!r}")
                xs, ys = [x for x, _ in points], [y for _, y in points]
                return round((max(xs) - min(xs)) * 1000 / units), round((max(ys) - min(ys)) * 1000 / units)
            elif line.startswith(("COMPONENTS", "END DESIGN")):
                break
    raise ValueError(f"{path}: no DIEAREA")


def spef_design(path):
    with open(path) as lines:
        for number, line in enumerate(lines):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    raise ValueError(f"{path}: no *DESIGN in the header")


def gds_top_cells(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ValueError(f"{path}: cannot read the GDS without the klayout module ({error})")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}")
    return sorted(cell.name for cell in layout.top_cells())


def liberty_view(path):
    text = Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    types = {}
    for group in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", group[2])
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", group[2])
        if bit_from and bit_to:
            types[group[1]] = (int(bit_from[1]), int(bit_to[1]))

    # Walk the groups by brace depth, so that a bus's bits and each pin's
    # direction are read from the group that holds them.
    pins = {}
    arcs = {}
    clock_to_output = []
    stack = []
    for token in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|values\s*\(\s*\"([^\"]*)\"", text):
        if token[1]:
            stack.append({"kind": token[1], "name": token[2], "attrs": {}})
        elif token[0] == "}":
            group = stack.pop()
            kind, name, attrs = group["kind"], group["name"], group["attrs"]
            if kind == "bus":
                span = types.get(attrs.get("bus_type"))
                if span is None:
                    raise ValueError(f"{path}: bus {name} has no known bus_type")
                for bit in expand(name, *span):
                    pins[bit] = attrs.get("direction", "missing")
            elif kind == "pin" and not (stack and stack[-1]["kind"] == "bus"):
                pins[name] = attrs.get("direction", "missing")
            elif kind == "timing":
                owner = next((entry for entry in reversed(stack) if entry["kind"] == "pin"), None)
                if owner is None:
                    raise ValueError(f"{path}: timing group outside a pin")
                arc = (attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"))
                arcs.setdefault(owner["name"], set()).add(arc)
                if arc[1] in ("rising_edge", "falling_edge"):
                    clock_to_output.extend(attrs.get("first_values", []))
            elif kind in ("cell_rise", "cell_fall") and stack and "first" in group:
                stack[-1]["attrs"].setdefault("first_values", []).append(group["first"])
        elif token[3] and stack:
            stack[-1]["attrs"][token[3]] = token[4].strip()
        elif token[5] is not None and stack:
            stack[-1].setdefault("first", float(token[5].split(",")[0]))
    return {
        "library": library[1] if library else None,
        "cells": cells,
        "voltage": float(voltage[1]) if voltage else None,
        "temperature": float(temperature[1]) if temperature else None,
        "pins": pins,
        "arcs": arcs,
        "clock_to_output": sum(clock_to_output) / len(clock_to_output) if clock_to_output else None,
    }


def verilog_ports(path, cell):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(cell)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {cell}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[1], re.M):
        msb = int(match[2]) if match[2] else None
        lsb = int(match[3]) if match[3] else None
        for name in match[4].split(","):
            for bit in expand(name.strip().lstrip("\\"), msb, lsb):
                ports[bit] = match[1]
    return ports, len(PHYSICAL_ONLY.findall(module[1]))


def port_clock(bit):
    for pattern, clock in PORT_CLOCKS:
        if pattern.search(bit):
            return clock
    return None


# Every port but the clocks and the held ones needs its checks or its
# clock-to-output arc against its own clock
def check_arcs(label, ports, arcs):
    problems = []
    for bit, direction in sorted(ports.items()):
        found = arcs.get(bit, set())
        if bit in CLOCKS:
            continue
        if bit in UNTIMED:
            if found:
                problems.append(f"{label}: {bit} has arcs {sorted(found)}, but it is held by case analysis")
            continue
        clock = port_clock(bit)
        if clock is None:
            problems.append(f"{label}: {bit} has no clock in the check's table")
            continue
        wanted = {(clock, "setup_rising"), (clock, "hold_rising")} if direction == "input" else {(clock, "rising_edge")}
        missing = wanted - found
        if missing:
            problems.append(f"{label}: {bit} lacks {', '.join(kind for _, kind in sorted(missing))} against {clock}")
        other = sorted(arc for arc in found if arc[0] != clock)
        if other:
            problems.append(f"{label}: {bit} has arcs against another clock, {other}")
    for clock in CLOCKS:
        kinds = {kind for _, kind in arcs.get(clock, set())}
        for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
            if kind not in kinds:
                problems.append(f"{label}: {clock} has no {kind} arc")
    return problems


def compare(label, reference, found):
    problems = []
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    turned = sorted(bit for bit in set(reference) & set(found) if reference[bit] != found[bit])
    if missing:
        problems.append(f"{label}: {len(missing)} port(s) missing, first {missing[:4]}")
    if extra:
        problems.append(f"{label}: {len(extra)} port(s) not in the reference, first {extra[:4]}")
    for bit in turned[:4]:
        problems.append(f"{label}: {bit} is {found[bit]}, expected {reference[bit]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--top", required=True, help="RTL module whose ports the views must have")
    parser.add_argument("--cell", required=True, help="cell name that every view and view file carries")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, whose die the LEF must equal")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--lef", help="LEF to check in place of the one in --views")
    parser.add_argument("--replace", action="append", default=[],
                        help="view to check in place of the one of the same name in --views")
    args = parser.parse_args()

    views = Path(args.views)
    replaced = {Path(path).name: Path(path) for path in args.replace}

    def view(name):
        return replaced.get(name, views / name)

    lef = Path(args.lef) if args.lef else view(f"{args.cell}.lef")
    results = []

    def check(name, action):
        try:
            problems = action()
        except (OSError, ValueError) as error:
            problems = [str(error)]
        results.append((name, problems))

    ports = {}

    def read_rtl():
        ports.update(rtl_ports(args.rtl, args.top))
        return []

    check("rtl", read_rtl)
    if not ports:
        for name, problems in results:
            print(f"FAIL {name}: {'; '.join(problems)}")
        print("FAIL")
        return 1

    lef_signals = {}
    clock_to_output = {}

    def check_lef():
        signals, supplies = lef_pins(lef, args.cell)
        lef_signals.update(signals)
        problems = compare(f"LEF {lef.name}", ports, signals)
        if "POWER" not in supplies.values() or "GROUND" not in supplies.values():
            problems.append(f"LEF {lef.name}: needs a power and a ground pin, has {supplies}")
        return problems

    check("lef", check_lef)

    def check_die():
        size, die = lef_size(lef, args.cell), def_die(args.def_path)
        if size != die:
            return [f"LEF {lef.name} is {size[0]} x {size[1]} nm, the die of {args.def_path} {die[0]} x {die[1]} nm"]
        return []

    check("die", check_die)

    for mode, prefix in MODES.items():
        speeds = {}
        for corner, (voltage, temperature) in CORNERS.items():
            expected = f"{args.cell}_{prefix}{corner}"
            path = view(f"{expected}.lib")

            def check_liberty(path=path, corner=corner, voltage=voltage, temperature=temperature,
                              expected=expected, speeds=speeds):
                model = liberty_view(path)
                problems = compare(f"Liberty {path.name}", ports, model["pins"])
                if model["library"] != expected:
                    problems.append(f"Liberty {path.name}: library {model['library']}, expected {expected}")
                if model["cells"] != [args.cell]:
                    problems.append(f"Liberty {path.name}: cells {model['cells']}, expected {args.cell} alone")
                if model["voltage"] is None or abs(model["voltage"] - voltage) > 1e-3:
                    problems.append(f"Liberty {path.name}: nom_voltage {model['voltage']}, {corner} is {voltage}")
                if model["temperature"] is None or abs(model["temperature"] - temperature) > 1e-3:
                    problems.append(f"Liberty {path.name}: nom_temperature {model['temperature']}, {corner} is {temperature}")
                problems += check_arcs(f"Liberty {path.name}", ports, model["arcs"])
                if model["clock_to_output"] is None:
                    problems.append(f"Liberty {path.name}: no clock-to-output arc")
                else:
                    speeds[corner] = model["clock_to_output"]
                return problems

            check(f"lib {mode} {corner}", check_liberty)

        # A model written with several corners loaded gets the slow corner's
        # clock-to-output at every corner, so the corners must come out in order.
        def check_order(speeds=speeds):
            if len(speeds) != len(SPEED_ORDER):
                return ["clock-to-output order: not every corner could be read"]
            values = [speeds[corner] for corner in SPEED_ORDER]
            if not all(slower > faster for slower, faster in zip(values, values[1:])):
                return [f"clock-to-output is not slowest at SS and fastest at FF: {speeds}"]
            return []

        check(f"corner order {mode}", check_order)
        clock_to_output[mode] = speeds

    def check_verilog():
        path = view(f"{args.cell}.v")
        found, physical = verilog_ports(path, args.cell)
        reference = lef_signals if lef_signals else ports
        problems = compare(f"Verilog {path.name} against the LEF", reference, found)
        if physical:
            problems.append(f"Verilog {path.name}: {physical} fill, tap or decap instance(s)")
        return problems

    check("verilog", check_verilog)

    for corner in ("SS", "FF"):
        def check_spef(path=view(f"{args.cell}_{corner}.spef")):
            design = spef_design(path)
            return [] if design == args.cell else [f"SPEF {path.name}: *DESIGN {design}, expected {args.cell}"]

        check(f"spef {corner}", check_spef)

    def check_gds():
        path = view(f"{args.cell}.gds")
        top_cells = gds_top_cells(path)
        return [] if top_cells == [args.cell] else [f"GDS {path.name}: top cells {top_cells}, expected {args.cell} alone"]

    check("gds", check_gds)

    failed = False
    for name, problems in results:
        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}")
    for mode, speeds in clock_to_output.items():
        print(f"{len(ports)} port bits; {mode} clock-to-output mean (ps): "
              + ", ".join(f"{corner} {value:.1f}" for corner, value in speeds.items()))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
