#!/usr/bin/env python3
"""Floorplan, pin, macro, scan and spare cell checks on the floorplan and placed DEFs."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict

# Outline
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
# Buffers and resizing in placement may add this much over the outline's
# figure, before the clock tree and hold repair add theirs.
PLACED_GROWTH_PCT = 6.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.002
ASPECT_SETTING = "0.5"
# Outline figures that another outline replaces (--outline): its aspect,
# its fixed row count and the edges on which each macro master may face
OUTLINE = {"name": "2:1", "aspect": ASPECT, "aspect_setting": ASPECT_SETTING, "rows": None,
           "side_tolerance_um": None, "delay_macro": None,
           "pin_edges": {"fakeregfile_64x64": ["east"], "fakeregfile_128x64": ["east"]}}


def is_delay_macro(name, component):
    """The delay line's macro: the one fakeregfile_64x64, or the instance that
    the outline names where the delay line shares the tables' master."""
    if OUTLINE["delay_macro"] is not None:
        return name == OUTLINE["delay_macro"]
    return component["master"] == "fakeregfile_64x64"


# Macros
HALO_UM = 2.16
PIN_ROWS_UM = 10.0
MIN_FACING_UM = 20.0
MIN_ROW_UM = 14.0
ROW_HEIGHT_UM = 0.27

# Scan
CORE_CHAINS = 8
CHAIN_SPREAD = 2
SCAN_ENABLE_FANOUT = 64

# Spare cells for metal-only changes
SPARE_PREFIX = "spare_"
SPARE_GROUP = re.compile("^" + SPARE_PREFIX + r"(g\d+)_")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Check:
    """Counts failures. A failing item whose key has a row in the pending list
    is reported as open with that row's reason; a row whose item passes is a
    failure, so that no row outlives its miss."""

    def __init__(self, pending, prefix=""):
        self.prefix = prefix
        self.failures = 0
        self.open = []
        self.pending = pending
        self.used = set()

    def expect(self, condition, what, key=None):
        if key in self.pending:
            self.used.add(key)
            if condition:
                print(f"  FAIL {what}, but signoff/pending lists {self.prefix}{key}: remove the row")
                self.failures += 1
            else:
                print(f"  OPEN {what} [{self.prefix}{key}: {self.pending[key]}]")
                self.open.append(key)
            return condition
        print(f"  {'ok  ' if condition else 'FAIL'} {what}")
        if not condition:
            self.failures += 1
        return condition


def read_pending(path, prefix=""):
    """Rows of the pending list that name this check: keys floorplan_* for
    the 1.0 GHz grade, PREFIXfloorplan_* for another grade. The keys are
    returned without the prefix."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0].startswith(prefix + "floorplan_"):
                if len(words) < 2:
                    raise ValueError(f"{path}: row {words[0]} has no reason")
                rows[words[0][len(prefix):]] = words[1].strip()
    return rows


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append([float(w) for w in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(path, section):
    """Yields the statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    raise ValueError(f"{path}: no {section} section")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                count = int(words[7])
                step = int(words[11])
                design["rows"].append((int(words[3]), int(words[4]), int(words[3]) + count * step))
            elif line.startswith("COMPONENTS"):
                break
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place[2]), int(place[3]), place[4]) if place else None
        design["components"][words[1]] = {"master": words[2], "place": location}
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][words[1]] = {
            "layer": layer[1] if layer else None,
            "at": (int(place[2]), int(place[3])) if place else None,
            "net": net[1] if net else None,
            "special": "+ SPECIAL" in statement,
            "direction": direction[1] if direction else None,
        }
    for statement in def_statements(path, "NETS"):
        words = statement.split()
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][words[1]] = members
    return design


def macro_box(component, master):
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * 1000), y + round(height * 1000))


def pin_edge(component, master):
    """Edge of the placed macro on which its signal pins lie."""
    xs = [r[0] for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    width = master["size"][0]
    side = "west" if sum(xs) / len(xs) < width / 2 else "east"
    orient = component["place"][2]
    flip = {"N": {}, "FS": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west"}}
    if orient not in flip:
        return f"rotated ({orient})"
    return flip[orient].get(side, side)


def utilization(design, masters, spares=True):
    """Cells and macros as a share of the core, with or without the spare cells."""
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + round(ROW_HEIGHT_UM * dbu))
    cells = macros = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif not PHYSICAL.match(component["master"]) and (spares or not name.startswith(SPARE_PREFIX)):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    return core, 100.0 * (cells + macros) / core_area


def check_outline(check, floorplan, placed, masters):
    print("outline and utilization")
    dbu = placed["dbu"]
    x0, y0, x1, y1 = placed["die"]
    shape = OUTLINE["name"]
    aspect = OUTLINE["aspect"]
    check.expect(abs((x1 - x0) / (y1 - y0) - aspect) < ASPECT_TOLERANCE,
                 f"die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um is {shape}")
    core, planned = utilization(floorplan, masters, spares=False)
    check.expect(abs((core[2] - core[0]) / (core[3] - core[1]) - aspect) < ASPECT_TOLERANCE,
                 f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um is {shape}")
    if OUTLINE["side_tolerance_um"] is not None:
        tolerance = OUTLINE["side_tolerance_um"]
        height = "height" if aspect == 1 else f"{aspect:g} times the height"
        for label, box in (("die", (x0, y0, x1, y1)), ("core", core)):
            difference = ((box[2] - box[0]) - aspect * (box[3] - box[1])) / dbu
            check.expect(abs(difference) <= tolerance + 1e-9,
                         f"{label} width and {height} differ by {difference:.3f} um (at most {tolerance} um)")
    if OUTLINE["rows"] is not None:
        row_height = round(ROW_HEIGHT_UM * dbu)
        rows = round((core[3] - core[1]) / row_height)
        check.expect(rows == OUTLINE["rows"], f"core of {rows} rows (the outline fixes {OUTLINE['rows']})")
    # The targets hold for the design's own cells. Placement adds the spares,
    # whose share is given beside each figure.
    _, reached = utilization(placed, masters, spares=False)
    spare_share = utilization(placed, masters)[1] - reached
    check.expect(abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization with scan flops at the floorplan {planned:.2f}% "
                 f"(target {UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE_PCT}; "
                 f"{planned + spare_share:.2f}% with the spares)", "floorplan_utilization")
    check.expect(UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT <= reached <= planned + PLACED_GROWTH_PCT,
                 f"utilization after placement {reached:.2f}% (at most {PLACED_GROWTH_PCT} over the floorplan; "
                 f"{reached + spare_share:.2f}% with the spares)")
    return core


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(check, placed, masters, core):
    print("macros and keep-outs")
    dbu = placed["dbu"]
    macros = {name: c for name, c in placed["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    check.expect(len(macros) == 5, f"{len(macros)} macros (four tables and the delay line)")
    boxes = {name: macro_box(c, masters[c["master"]]) for name, c in macros.items()}
    halo = round(HALO_UM * dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Cells on the macros' data, address and enable nets; the clock pins and
    # nets of wide fanout (scan enable, constants) say nothing of the lane.
    loads = defaultdict(list)
    for members in placed["nets"].values():
        if len(members) > 16:
            continue
        names = {inst for inst, pin in members if not pin.endswith("clk")}
        for macro in names & macros.keys():
            loads[macro].extend(n for n in names if n not in macros and n != "PIN")

    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = boxes[name]
        label = f"{component['master']} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f})"
        edge = pin_edge(component, master)
        allowed = OUTLINE["pin_edges"].get(component["master"], [])
        check.expect(edge in allowed, f"{label} has its pins on the {edge} edge "
                     f"({' or '.join(allowed) if allowed else 'no master of this outline'} allowed)")
        xs = []
        for inst in loads[name]:
            place = placed["components"][inst]["place"]
            if place:
                xs.append(place[0])
        middle = (box[0] + box[2]) / 2
        toward = edge if edge in ("east", "west") else "east"
        mean = sum(xs) / len(xs) if xs else middle
        facing = xs and (mean > middle if toward == "east" else mean < middle)
        check.expect(facing, f"{label}: the logic on its pins lies to the {toward} "
                     f"(mean x {mean / dbu:.1f} um)")
        if is_delay_macro(name, component):
            mid = (core[1] + core[3]) / 2
            check.expect(box[0] - core[0] < 1 * dbu and abs((box[1] + box[3]) / 2 - mid) < 2 * dbu,
                         f"{label} stands at the west edge, mid-height")
        else:
            flush = box[3] >= core[3] - 0.3 * dbu or box[1] <= core[1] + 0.3 * dbu
            across = ((box[0] + box[2]) / 2 - core[0]) / core_width
            check.expect(flush and (0.15 < across < 0.4 or 0.6 < across < 0.85),
                         f"{label} is flush with the north or south edge, {100 * across:.0f}% across")
        grown = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        row_height = round(ROW_HEIGHT_UM * dbu)
        blocked = [r for r in placed["rows"] if overlap(grown, (r[0], r[1], r[2], r[1] + row_height))]
        check.expect(not blocked, f"{label} keeps rows {HALO_UM} um away ({len(blocked)} inside)")
        if toward == "east":
            room = (box[2] + halo, box[1], box[2] + halo + round(PIN_ROWS_UM * dbu), box[3])
        else:
            room = (box[0] - halo - round(PIN_ROWS_UM * dbu), box[1], box[0] - halo, box[3])
        free = all(not overlap(room, other) for other_name, other in boxes.items() if other_name != name)
        covered = sum(min(r[2], room[2]) - max(r[0], room[0]) for r in placed["rows"]
                      if room[1] <= r[1] < room[3] and r[0] < room[2] and room[0] < r[2])
        rows_there = round((room[3] - room[1]) / row_height)
        check.expect(free and covered >= 0.9 * rows_there * (room[2] - room[0]),
                     f"{label} has {PIN_ROWS_UM} um of free rows at its pins")
        for other_name, other in boxes.items():
            if other_name <= name:
                continue
            gap_x = max(other[0] - box[2], box[0] - other[2]) / dbu
            gap_y = max(other[1] - box[3], box[1] - other[3]) / dbu
            facing_gap = gap_y if gap_x < 0 else gap_x if gap_y < 0 else math.inf
            check.expect(facing_gap >= MIN_FACING_UM,
                         f"{label} and {macros[other_name]['master']} at ({other[0] / dbu:.2f}, "
                         f"{other[1] / dbu:.2f}) face each other across {facing_gap:.1f} um or not at all")
    short = [r for r in placed["rows"] if r[2] - r[0] < MIN_ROW_UM * dbu]
    check.expect(not short, f"no row piece under {MIN_ROW_UM} um ({len(short)} found)")
    return boxes, macros


def side_of(design, pin):
    x, y = design["pins"][pin]["at"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def bits(design, name, first, last):
    return [f"{name}[{i}]" for i in range(first, last + 1) if f"{name}[{i}]" in design["pins"]]


def check_pins(check, placed, boxes, macros):
    print("pins")
    dbu = placed["dbu"]
    x0, y0, x1, y1 = placed["die"]
    expected = {"fir_": "west", "ffe_": "east", "ring_": "north", "clk_": "south", "rst_": "south",
                "scan_": "south"}
    signal = [p for p, d in placed["pins"].items() if not d["special"]]
    unplaced = [p for p in signal if placed["pins"][p]["at"] is None]
    check.expect(not unplaced, f"every pin placed ({len(unplaced)} not)")
    if unplaced:
        return
    for prefix, side in expected.items():
        pins = [p for p in signal if p.startswith(prefix)]
        wrong = [p for p in pins if side_of(placed, p) != side]
        check.expect(pins and not wrong, f"{len(pins)} {prefix} pins on the {side} edge"
                     + (f", not {', '.join(wrong[:4])}" if wrong else ""))
    stray = [p for p in signal if not any(p.startswith(prefix) for prefix in expected)]
    check.expect(not stray, f"no pin outside the named groups ({', '.join(stray[:4])})")
    layers = {placed["pins"][p]["layer"] for p in signal}
    check.expect(layers <= {"M4", "M5", "M6", "M7"}, f"pin layers {sorted(layers)} within the router's reach")

    def mean_y(pins):
        return sum(placed["pins"][p]["at"][1] for p in pins) / len(pins)

    delay = [b for n, b in boxes.items() if is_delay_macro(n, macros[n])]
    transmit = bits(placed, "fir_tx_sym", 0, 15) + ["fir_tx_valid"]
    if delay:
        box = delay[0]
        beside = all(box[1] <= placed["pins"][p]["at"][1] <= box[3] for p in transmit)
        check.expect(beside, "fir_tx pins beside the delay line")
    for bus in ("fir_rx_sample", "ffe_res"):
        lanes = [mean_y(bits(placed, bus, 16 * lane, 16 * lane + 15)) for lane in range(4)]
        check.expect(lanes == sorted(lanes, reverse=True), f"{bus} in lane order, lane 0 at the top")
    for side, top in (("ring_", True), ("scan_", False)):
        pins = [p for p in signal if p.startswith(side)]
        xs = [placed["pins"][p]["at"][0] for p in pins]
        middle = (x0 + x1) / 2
        check.expect(all(abs(x - middle) < (x1 - x0) / 6 for x in xs),
                     f"{side} pins in the middle third of the {'north' if top else 'south'} edge")
    for clock in ("clk_core", "clk_ring", "rst_core_n", "rst_ring_n"):
        x = placed["pins"][clock]["at"][0]
        check.expect(abs(x - (x0 + x1) / 2) < (x1 - x0) / 6, f"{clock} mid-south")


def check_settings(check, configs):
    print("flow settings")
    settings = {}
    for config in configs:
        with open(config) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match[1]] = match[2]
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (signals up to M7)")
    check.expect(settings.get("CORE_UTILIZATION") == "54"
                 and settings.get("CORE_ASPECT_RATIO") == OUTLINE["aspect_setting"],
                 f"first outline at 54% and {OUTLINE['name']}")


def check_chains(check, placed, masters):
    print("scan chains")
    components = placed["components"]
    pins_of = defaultdict(dict)
    for net, members in placed["nets"].items():
        for inst, pin in members:
            pins_of[inst][pin] = net

    driver = {}
    loads = defaultdict(list)
    for net, members in placed["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                kind = "OUTPUT" if placed["pins"][pin]["direction"] == "INPUT" else "INPUT"
            else:
                kind = masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if kind == "OUTPUT":
                driver[net] = (inst, pin)
            elif kind == "INPUT":
                loads[net].append((inst, pin))

    def is_pass(inst):
        master = components[inst]["master"]
        return PASS_CELLS.match(master) or master.startswith("ICG")

    def pass_input(inst):
        master = components[inst]["master"]
        if master.startswith("ICG"):
            return "CLK"
        inputs = [p for p, d in masters[master]["pins"].items() if d["direction"] == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def source(net):
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            if not is_pass(inst) or pass_input(inst) is None:
                return (inst, pin)
            net = pins_of[inst].get(pass_input(inst))
        return None

    # A spare flop found on a chain still gets its clock, so that the chain
    # items below can name it.
    scan_cells = [i for i, c in components.items() if c["master"].startswith("SDF")]
    flops = [i for i in scan_cells if not i.startswith(SPARE_PREFIX)]
    plain = [i for i, c in components.items() if c["master"].startswith("DFF")]
    check.expect(flops and not plain, f"{len(flops)} scan flops ({len(scan_cells) - len(flops)} spare flops "
                 f"left out), {len(plain)} plain flops left")
    domain = {}
    for inst in scan_cells:
        root = source(pins_of[inst].get("CLK"))
        domain[inst] = root[1] if root and root[0] == "PIN" else None
    first_stage = set()
    for inst in flops:
        root = source(pins_of[inst].get("D"))
        if root and root[0] in domain and domain[root[0]] != domain[inst]:
            first_stage.add(inst)

    def follow(net):
        """The scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif PASS_CELLS.match(components[inst]["master"]):
                    for out, d in masters[components[inst]["master"]]["pins"].items():
                        if d["direction"] == "OUTPUT" and out in pins_of[inst]:
                            pending.append(pins_of[inst][out])
        return found

    chained = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        start = placed["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        ends = follow(start) if start else []
        ok = True
        while ends and len(ends) == 1 and ends[0][0] != "PIN":
            inst = ends[0][0]
            if inst in chained or inst in members:
                ok = False
                break
            members.append(inst)
            ends = follow(pins_of[inst].get("QN"))
        ok = ok and ends == [("PIN", f"scan_out[{chain}]")]
        chained.update(members)
        clocks = {domain[m] for m in members}
        want = "clk_ring" if chain == CORE_CHAINS else "clk_core"
        check.expect(ok and members, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
                     f"through {len(members)} flops")
        check.expect(clocks == {want}, f"chain {chain} stays on {want} ({', '.join(map(str, clocks))})")
        check.expect(not members or members[-1] not in first_stage,
                     f"chain {chain} does not end on a synchronizer's first stage")
        if chain < CORE_CHAINS:
            lengths.append(len(members))
    check.expect(lengths and max(lengths) - min(lengths) <= CHAIN_SPREAD,
                 f"core chains balanced ({min(lengths, default=0)} to {max(lengths, default=0)} flops)")
    off = [inst for inst in flops if inst not in chained]
    spares_on = [inst for inst in chained if inst.startswith(SPARE_PREFIX)]
    check.expect(not off and not spares_on,
                 f"{len(off)} scan flops off the chains, {len(spares_on)} spare flops on them"
                 + (f" ({', '.join(spares_on[:4])})" if spares_on else ""))
    check.expect(len(first_stage) > 0, f"{len(first_stage)} synchronizer first stages found")

    widest = 0
    pending = [placed["pins"]["scan_en"]["net"]]
    while pending:
        net = pending.pop()
        widest = max(widest, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and PASS_CELLS.match(components[inst]["master"]):
                pending.extend(pins_of[inst][p] for p, d in masters[components[inst]["master"]]["pins"].items()
                               if d["direction"] == "OUTPUT" and p in pins_of[inst])
    check.expect(widest <= SCAN_ENABLE_FANOUT,
                 f"scan_en reaches its loads through a buffer tree (widest net {widest} loads)")


def check_spares(check, placed, masters):
    """Every input of a spare cell on a tie cell's net and every output open,
    but for each group's own tie cell, which drives a net of spares alone."""
    print("spare cells")
    dbu = placed["dbu"]
    components = placed["components"]
    pins_of = defaultdict(dict)
    driver = {}
    for net, members in placed["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            pins_of[inst][pin] = net
            if masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = inst
    tie_nets = {net for net, inst in driver.items() if TIE_CELLS.match(components[inst]["master"])}
    group_ties = {net for net in tie_nets
                  if all(inst.startswith(SPARE_PREFIX) for inst, _ in placed["nets"][net])}

    spares = sorted(name for name in components if name.startswith(SPARE_PREFIX))
    untied = []
    ties = flops = 0
    area = 0.0
    centres = defaultdict(list)
    for name in spares:
        master = masters[components[name]["master"]]
        area += master["size"][0] * master["size"][1]
        flops += components[name]["master"].startswith("SDF")
        for pin, info in master["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of[name].get(pin)
            if info["direction"] == "INPUT" and net not in tie_nets:
                untied.append(f"{name}/{pin} " + ("open" if net is None else f"on {net}"))
            elif info["direction"] == "OUTPUT" and net is not None:
                if net in group_ties:
                    ties += 1
                else:
                    untied.append(f"{name}/{pin} drives {net}")
        group = SPARE_GROUP.match(name)
        if group and components[name]["place"]:
            x, y, _ = components[name]["place"]
            centres[group[1]].append((x + master["size"][0] * dbu / 2, y + master["size"][1] * dbu / 2))

    # Reach of the groups, Manhattan, from each functional flop's centre
    groups = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
              for points in centres.values()]
    farthest = 0.0
    for name, component in components.items():
        functional = component["master"].startswith("SDF") and not name.startswith(SPARE_PREFIX)
        if functional and component["place"] and groups:
            width, height = masters[component["master"]]["size"]
            x = component["place"][0] + width * dbu / 2
            y = component["place"][1] + height * dbu / 2
            farthest = max(farthest, min(abs(x - gx) + abs(y - gy) for gx, gy in groups))
    listed = ", ".join(untied[:4]) + (f" and {len(untied) - 4} more" if len(untied) > 4 else "")
    check.expect(spares and not untied,
                 f"{len(spares) - ties} spare cells and {ties} tie cells in {len(groups)} groups "
                 f"({flops} flops, {area:.1f} um2, the farthest functional flop {farthest / dbu:.1f} um "
                 f"from a group), each input on a tie net and each output open"
                 + (f", not {listed}" if untied else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="the flow's config.mk, and any that it includes ahead of it")
    parser.add_argument("--pending", required=True, help="the sign-off's pending list")
    parser.add_argument("--key-prefix", default="",
                        help="prefix of the speed grade's pending rows, such as fast_ (none for the 1.0 GHz grade)")
    parser.add_argument("--outline", help="JSON figures of another outline than the 2:1 block's")
    args = parser.parse_args()

    try:
        if args.outline:
            with open(args.outline) as handle:
                figures = json.load(handle)
            unknown = set(figures) - set(OUTLINE)
            if unknown:
                raise ValueError(f"{args.outline}: unknown figures {', '.join(sorted(unknown))}")
            OUTLINE.update(figures)
        check = Check(read_pending(args.pending, args.key_prefix), args.key_prefix)
        masters = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_settings(check, args.config)
        core = check_outline(check, floorplan, placed, masters)
        boxes, macros = check_macros(check, placed, masters, core)
        check_pins(check, placed, boxes, macros)
        check_chains(check, placed, masters)
        check_spares(check, placed, masters)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError, json.JSONDecodeError) as error:
        print(f"FLOORPLAN CHECK FAIL: could not run ({type(error).__name__}: {error})")
        return 1
    for key in sorted(set(check.pending) - check.used):
        print(f"  FAIL signoff/pending lists {args.key_prefix}{key}, which names no item of this check")
        check.failures += 1
    if check.failures:
        verdict = f"FAIL ({check.failures} failed)"
    elif check.open:
        verdict = f"OPEN ({len(check.open)} listed in signoff/pending: {', '.join(args.key_prefix + key for key in check.open)})"
    else:
        verdict = "PASS"
    print(f"FLOORPLAN CHECK {verdict}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
