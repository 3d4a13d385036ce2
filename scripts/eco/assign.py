#!/usr/bin/env python3
"""Patch logic mapped onto the base's free spare cells, and the database edits that connect it."""

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
import logic

# Spare masters that the mapper may use, by the spare pool's logic cells
LOGIC_KINDS = ("INV", "BUF", "NAND", "NOR", "AOI", "OAI", "XOR", "XNOR")


def spare_liberty(flow_home, masters, path, scale=None):
    """One Liberty file holding only the given masters, at SS, for the mapper."""
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    header = None
    blocks = {}
    for group in ("SIMPLE", "INVBUF", "AO", "OA"):
        found = sorted(name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_LVT_SS_nldm_2"))
        if not found:
            logic.fail(f"no {group} LVT SS Liberty in {folder}")
        with gzip.open(os.path.join(folder, found[0]), "rt") as channel:
            text = channel.read()
        first = text.find("\n  cell (")
        if header is None:
            header = text[:first]
        for master in masters:
            start = text.find(f"\n  cell ({master}) {{")
            if start < 0:
                continue
            depth = 0
            index = text.index("{", start)
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            blocks[master] = text[start:index + 1]
    missing = [master for master in masters if master not in blocks]
    if missing:
        logic.fail(f"no Liberty cell for the spare masters {missing}")
    with open(path, "w") as channel:
        channel.write(header)
        for master in masters:
            block = blocks[master]
            if scale and master in scale:
                block = re.sub(r"(\n\s*area : )([\d.]+)",
                               lambda match: f"{match.group(1)}{float(match.group(2)) * scale[master]:.5f}", block, count=1)
            channel.write(block + "\n")
        channel.write("\n}\n")


def read_def(path):
    """Die units, and each component's master and place."""
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        logic.fail(f"{path} lacks its UNITS or COMPONENTS")
    scale = int(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            if "+ UNPLACED" in entry:
                logic.fail(f"{path}: unplaced component in '{entry[:60]}'")
            logic.fail(f"{path}: cannot read the component '{entry[:60]}'")
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    if len(components) != int(section.group(1)):
        logic.fail(f"{path}: {len(components)} components read of {section.group(1)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="folder of the derived patch")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the base layout")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--clock-port", default="clk_core")
    parser.add_argument("--slack", help="setup slack in ps of each base net, by which the patch's gates on late "
                        "base nets and on cuts are placed nearer their anchors")
    parser.add_argument("--mapping", choices=("area", "delay"), default="area",
                        help="ABC's mapping: least area (map -a) or least depth, then area (map)")
    args = parser.parse_args()
    try:
        run(args)
    except logic.EcoError as error:
        print(f"ECO ASSIGN FAIL: {error}")
        return 1
    return 0


def run(args):
    with open(os.path.join(args.patch, "patch.json")) as channel:
        description = json.load(channel)
    components = read_def(args.def_path)
    design = logic.read_verilog(args.base)
    cells = logic.read_liberty(logic.liberty_files(args.flow_home))

    # Free spares by master
    spares = {name: place for name, place in components.items() if name.startswith(args.spare_prefix)}
    tie_nets = set()
    for name, (master, pins) in design["cells"].items():
        if name.startswith(args.spare_prefix) and master.startswith("TIELO") and "_tie" in name:
            tie_nets.update(pins.values())
    free = {}
    for name, (master, x, y) in spares.items():
        if name not in design["cells"]:
            logic.fail(f"spare {name} is in the DEF but not in the netlist")
        pins = design["cells"][name][1]
        cell = cells[master]
        inputs_tied = all(pins.get(pin) in tie_nets for pin in cell["inputs"])
        outputs_open = all(pin not in pins for pin in cell["outputs"])
        if name.endswith("_tie"):
            continue
        if inputs_tied and outputs_open:
            free.setdefault(master, []).append((name, x, y))
    # Both inverter sizes serve an inverter of the patch
    logic_masters = sorted(master for master in free if master.startswith(LOGIC_KINDS) and master != "INVx2_ASAP7_75t_L")
    if "INVx2_ASAP7_75t_L" in free:
        free.setdefault("INVx1_ASAP7_75t_L", []).extend(free.pop("INVx2_ASAP7_75t_L"))

    # Mapping onto the spare masters
    liberty = os.path.join(args.patch, "spares.lib")
    # Two NAND2 a changed register are kept for its last gates; where the
    # mapping leaves too few, it runs again without NAND2.
    reserved = {"NAND2x1_ASAP7_75t_L": 2 * len(description["old_data"])}
    mapped = os.path.join(args.patch, "mapped.v")
    # A master that the pool runs short of is priced higher, and the mapping
    # runs again, up to ten times.
    scale = {}
    mapper = "map,-a" if args.mapping == "area" else "map"
    for attempt in range(10):
        spare_liberty(args.flow_home, logic_masters, liberty, scale)
        # A plain mapping script, since the default one gave other cells
        # under another machine load
        script = (f"read_verilog {os.path.join(args.patch, 'patch.v')}; synth -flatten -top patch -noabc; "
                  f"abc -liberty {liberty} -script +strash;dc2;{mapper};topo; opt_clean -purge; "
                  f"write_verilog -noattr {mapped}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            logic.fail(f"mapping failed: {result.stderr[-400:]}")
        patch = logic.read_verilog(mapped)
        counts = dict(reserved)
        for name, (master, pins) in patch["cells"].items():
            counts[master] = counts.get(master, 0) + 1
        print(f"mapping {attempt}: " + ", ".join(f"{master.split('_')[0]} {number}" for master, number in sorted(counts.items())))
        short = [master for master, number in counts.items() if number > len(free.get(master, []))]
        if not short:
            break
        for master in short:
            scale[master] = scale.get(master, 1.0) * 1.4
    for master, number in counts.items():
        if number > len(free.get(master, [])):
            logic.fail(f"the patch needs {number} {master}, and {len(free.get(master, []))} are free")
    print("patch cells: " + ", ".join(f"{master} {number}" for master, number in sorted(counts.items())))

    base = logic.Netlist(logic.Graph(), design, cells, "base")
    nets = Nets(design, cells, components)

    # Anchors: the base nets' drivers and the changed registers
    inputs = description["inputs"]
    targets = description["targets"]
    fixed = {}
    # A fixed net pulls its members by its weight: a base net with little
    # slack pulls the gates that load it towards its driver, and a cut pulls
    # the gate that drives it towards the base gate, so that neither reaches
    # far on a path with little time to spare
    weights = {}
    slack = logic.read_slack(args.slack) if args.slack else {}
    for port, source in inputs.items():
        if source["kind"] == "base":
            fixed[port] = nets.place(source["name"])
            margin = slack.get(source["name"])
            if margin is not None and margin < 200:
                weights[port] = 1 + (200 - max(margin, 0)) / 40
    # a cut's own base net is on the late path that the cut joins
    cut_nets = {cut["net"] for cut in description.get("cuts", [])}
    for port, source in inputs.items():
        if source["kind"] == "base" and source["name"] in cut_nets:
            weights[port] = max(weights.get(port, 1), 4)
    registers = {logic.register_key(name): name for name in base.registers}
    added = {entry["register"] for entry in description["added"]}
    old_data = description["old_data"]
    for key, net in old_data.items():
        fixed[f"old:{key}"] = nets.place(net)
        fixed[f"data:{key}"] = components[registers[key]][1:]

    # Patch cells and the new registers' flops, placed by their nets. A
    # changed register takes its data through two NAND2 of its own.
    members = {}
    for name, (master, pins) in patch["cells"].items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)
    for port, target in targets.items():
        if target["role"] == "cut":
            # a cut drives a base gate's input pin, at that gate
            fixed[port] = components[target["pin"].rsplit("/", 1)[0]][1:]
            weights[port] = 4
            continue
        key = target["register"]
        if target["role"] == "data":
            members.setdefault(port, []).append(f"flop:{key}")
        else:
            fixed[port] = components[registers[key]][1:]
    for port, source in inputs.items():
        if source["kind"] == "register":
            members.setdefault(port, []).append(f"flop:{source['name']}")
        elif source["kind"] == "tie":
            members.setdefault(port, []).append(f"tie:{source['name']}")
    movable = sorted({member for group in members.values() for member in group})
    masters = {name: master for name, (master, _) in patch["cells"].items()}
    for member in movable:
        if member.startswith("flop:"):
            masters[member] = next(master for master in free if master.startswith("SDFH"))
        elif member.startswith("tie:"):
            masters[member] = "TIEHIx1_ASAP7_75t_L" if description["ties"][member[4:]].startswith("TIEHI") \
                else "TIELOx1_ASAP7_75t_L"
    position = {}
    assignment = {}
    wanted = {}
    pool = {master: list(places) for master, places in free.items()}

    # Last gates of each changed register, next to it: two NAND2, or an
    # AOI21 and an inverter where the NAND2 nearby are taken, with one more
    # inverter for the AOI21's product term
    def nearest(master, x, y, count):
        ranked = sorted(pool.get(master, []), key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        return ranked[:count] if len(ranked) >= count else None

    stages = {}
    last_gates = {}
    spare_aoi = len(free.get("AOI21x1_ASAP7_75t_L", [])) - counts.get("AOI21x1_ASAP7_75t_L", 0)
    spare_inverters = len(free.get("INVx1_ASAP7_75t_L", [])) - counts.get("INVx1_ASAP7_75t_L", 0)
    # The two gates on the base's path share a group, since a wire between
    # groups costs more than a gate
    def group_of(spare):
        return spare[0].split("_")[1]

    for key in sorted(old_data, key=lambda key: ("result_rdata" not in key, key)):
        x, y = components[registers[key]][1:]
        options = []
        groups = {}
        for master in ("NAND2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"):
            for spare in pool.get(master, []):
                groups.setdefault(group_of(spare), {}).setdefault(master, []).append(spare)
        for group, found in groups.items():
            nand = sorted(found.get("NAND2x1_ASAP7_75t_L", []))
            aoi = sorted(found.get("AOI21x1_ASAP7_75t_L", []))
            inverters = sorted(found.get("INVx1_ASAP7_75t_L", []))
            if len(nand) >= 2:
                distance = max(abs(spare[1] - x) + abs(spare[2] - y) for spare in nand[:2])
                options.append((distance, 0, "nand", {"first": nand[0], "second": nand[1]}))
            if aoi and inverters and spare_aoi >= 1 and spare_inverters >= 2:
                distance = max(abs(spare[1] - x) + abs(spare[2] - y) for spare in (aoi[0], inverters[0]))
                options.append((distance, 1, "aoi", {"aoi": aoi[0], "output": inverters[0]}))
        if not options:
            logic.fail(f"no spares left for the last gates of {key}")
        _, _, kind, chosen = min(options, key=lambda option: (option[0], option[1], option[3][next(iter(option[3]))][0]))
        if kind == "aoi":
            spare_aoi -= 1
            spare_inverters -= 2
            chosen["product"] = nearest("INVx1_ASAP7_75t_L", x, y, 2)[0] \
                if nearest("INVx1_ASAP7_75t_L", x, y, 2)[0] != chosen["output"] else nearest("INVx1_ASAP7_75t_L", x, y, 2)[1]
        stages[key] = kind
        for role, spare in chosen.items():
            master = next(master for master, places in pool.items() if spare in places)
            pool[master].remove(spare)
            last_gates[f"{role}:{key}"] = spare
            wanted[f"{role}:{key}"] = (x, y)
    while len(assignment) < len(movable):
        relax(movable, members, fixed, position, assignment, weights)
        # the member with most fixed company goes first
        best = max((member for member in movable if member not in assignment),
                   key=lambda member: (fixed_company(member, members, fixed, assignment), member))
        x, y = position[best]
        candidates = pool.get(masters[best], [])
        if not candidates:
            logic.fail(f"no free {masters[best]} left for {best}")
        choice = min(candidates, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        candidates.remove(choice)
        assignment[best] = choice
        wanted[best] = (x, y)
    assignment.update(last_gates)
    with open(os.path.join(args.patch, "assignment.json"), "w") as channel:
        json.dump({member: list(spare) for member, spare in sorted(assignment.items())}, channel, indent=1)
    distances = sorted(abs(spare[1] - wanted[member][0]) + abs(spare[2] - wanted[member][1])
                       for member, spare in assignment.items())
    print(f"{len(assignment)} spares assigned, {distances[len(distances) // 2]:.1f} um from where their nets "
          f"pull them at the median, {distances[-1]:.1f} um at most")
    edits = connections(patch, assignment, base, design, cells, components, description, args, stages, pool)
    with open(os.path.join(args.patch, "edits.tsv"), "w") as channel:
        for edit in edits:
            channel.write("\t".join(edit) + "\n")
    print(f"{len(edits)} edits")
    with open(os.path.join(args.patch, "used_spares.txt"), "w") as channel:
        channel.write("".join(f"{spare[0]}\n" for spare in sorted(assignment.values())))


def clean(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def connections(patch, assignment, base, design, cells, components, description, args, stages, pool):
    """The database edits: each used spare's pins, the changed registers' data and the new flops' scan."""
    inputs = description["inputs"]
    targets = description["targets"]
    added = {entry["register"] for entry in description["added"]}
    registers = {logic.register_key(name): name for name in base.registers}
    net = {}
    for port, source in inputs.items():
        if source["kind"] == "base":
            net[port] = source["name"]
        elif source["kind"] == "register":
            net[port] = f"eco_{clean(source['name'])}_qn"
        else:
            net[port] = f"eco_{clean(source['name'])}"
    for port, target in targets.items():
        if target["role"] == "cut":
            net[port] = f"eco_cut_{clean(target['pin'])}"
        else:
            net[port] = f"eco_{clean(target['register'])}_{target['role']}"
    aliases = {}
    for left, right in patch["assigns"]:
        aliases[left] = right
    edits = []
    created = set()

    def wire(name):
        if name in aliases:
            return wire(aliases[name])
        if name in net:
            actual = net[name]
        elif re.fullmatch(r"1'b[01]", name):
            # a constant input takes a free spare tie cell of its own
            value = name[-1]
            actual = f"eco_constant_{value}"
            if actual not in created:
                master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
                used = [spare for spare in assignment.values()]
                x = sum(spare[1] for spare in used) / len(used)
                y = sum(spare[2] for spare in used) / len(used)
                candidates = [spare for spare in pool.get(master, [])]
                if not candidates:
                    logic.fail(f"no free {master} left for a constant")
                tie = min(candidates, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
                pool[master].remove(tie)
                assignment[f"constant:{value}"] = tie
                created.add(actual)
                edits.append(("net", actual))
                edits.append(("connect", tie[0], "H" if value == "1" else "L", actual))
            return actual
        else:
            actual = f"eco_{clean(name)}"
        if not actual.startswith("eco_") or actual in created:
            return actual
        created.add(actual)
        edits.append(("net", actual))
        return actual

    for name, (master, pins) in sorted(patch["cells"].items()):
        spare = assignment[name][0]
        for pin, signal in sorted(pins.items()):
            edits.append(("connect", spare, pin, wire(signal)))
    for member, spare in sorted(assignment.items()):
        if member.startswith("tie:"):
            port = next(port for port, source in inputs.items()
                        if source["kind"] == "tie" and source["name"] == member[4:])
            pin = "H" if description["ties"][member[4:]].startswith("TIEHI") else "L"
            edits.append(("connect", spare[0], pin, wire(port)))
    for port, target in sorted(targets.items()):
        if target["role"] == "cut":
            # the gate's input pins on the cut net leave it for the patch's output
            cell, pin = target["pin"].rsplit("/", 1)
            cut = next(cut for cut in description["cuts"] if cut["cell"] == cell and cut["pin"] == pin)
            for pin in cut["pins"]:
                edits.append(("connect", cell, pin, wire(port)))
            continue
        key = target["register"]
        if target["role"] == "data":
            continue
        old = description["old_data"][key]
        if stages[key] == "nand":
            # data = nand(hold, nand(keep, old))
            first = assignment[f"first:{key}"][0]
            second = assignment[f"second:{key}"][0]
            if target["role"] == "keep":
                edits.append(("connect", first, "A", wire(port)))
                edits.append(("connect", first, "B", old))
                edits.append(("connect", first, "Y", wire(f"middle_{key}")))
            else:
                edits.append(("connect", second, "A", wire(port)))
                edits.append(("connect", second, "B", wire(f"middle_{key}")))
                edits.append(("connect", second, "Y", wire(f"data_{key}")))
                edits.append(("connect", registers[key], "D", wire(f"data_{key}")))
        else:
            # data = !aoi21(keep, old, !hold)
            gate = assignment[f"aoi:{key}"][0]
            if target["role"] == "keep":
                edits.append(("connect", gate, "A1", wire(port)))
                edits.append(("connect", gate, "A2", old))
            else:
                product = assignment[f"product:{key}"][0]
                output = assignment[f"output:{key}"][0]
                edits.append(("connect", product, "A", wire(port)))
                edits.append(("connect", product, "Y", wire(f"product_{key}")))
                edits.append(("connect", gate, "B", wire(f"product_{key}")))
                edits.append(("connect", gate, "Y", wire(f"middle_{key}")))
                edits.append(("connect", output, "A", wire(f"middle_{key}")))
                edits.append(("connect", output, "Y", wire(f"data_{key}")))
                edits.append(("connect", registers[key], "D", wire(f"data_{key}")))

    # New registers on spare flops: the clock and scan enable of the nearest
    # ungated functional flop, and a place in its chain just ahead of it
    flops = []
    for name, (master, pins) in design["cells"].items():
        if name.startswith(args.spare_prefix) or name not in base.registers:
            continue
        enable, root = base.clock_enable(pins["CLK"])
        if enable == 1 and root == args.clock_port:
            flops.append((name, components[name][1], components[name][2], pins))
    used_links = set()
    for port, target in sorted(targets.items()):
        if target["role"] != "data":
            continue
        key = target["register"]
        spare = assignment[f"flop:{key}"]
        neighbour = min((flop for flop in flops if flop[0] not in used_links and chain_link(flop, design, base)),
                        key=lambda flop: (abs(flop[1] - spare[1]) + abs(flop[2] - spare[2]), flop[0]))
        used_links.add(neighbour[0])
        pins = neighbour[3]
        qn = wire(next(port for port, source in inputs.items()
                       if source["kind"] == "register" and source["name"] == key)) \
            if any(source["kind"] == "register" and source["name"] == key for source in inputs.values()) \
            else wire(f"{key}_qn")
        edits.append(("connect", spare[0], "D", wire(port)))
        edits.append(("connect", spare[0], "CLK", pins["CLK"]))
        edits.append(("connect", spare[0], "SE", pins["SE"]))
        edits.append(("connect", spare[0], "SI", pins["SI"]))
        edits.append(("connect", spare[0], "QN", qn))
        edits.append(("connect", neighbour[0], "SI", qn))
    # A base net that feeds three patch inputs or more reaches them through a
    # spare buffer among them, so the patch's wires don't load its driver
    olds = set(description["old_data"].values())
    taps = {}
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and not edit[3].startswith("eco_") and edit[3] not in olds \
                and edit[1].startswith(args.spare_prefix) and edit[2] not in ("CLK", "SE", "SI", "QN"):
            taps.setdefault(edit[3], []).append(index)
    tap_nets = []
    for base_net, indices in sorted(taps.items()):
        if len(indices) < 3:
            continue
        places = [components[edits[index][1]][1:] for index in indices]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        buffers = pool.get("BUFx2_ASAP7_75t_L", [])
        if not buffers:
            break
        buffer = min(buffers, key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))
        buffers.remove(buffer)
        assignment[f"tap:{base_net}"] = buffer
        tap = f"eco_tap_{clean(base_net)}"
        for index in indices:
            edits[index] = ("connect", edits[index][1], edits[index][2], tap)
        tap_nets.append(("net", tap))
        edits.extend([("connect", buffer[0], "A", base_net), ("connect", buffer[0], "Y", tap)])
    return tap_nets + edits


def chain_link(flop, design, base):
    """A flop whose scan input comes from a flop of the same ungated clock, and not a synchronizer's."""
    name, _, _, pins = flop
    source = base.drivers.get(pins.get("SI"))
    if source is None or source[0] != "cell" or source[1] not in base.registers:
        return False
    master, source_pins = design["cells"][source[1]]
    data = base.drivers.get(source_pins.get("D"))
    if data is not None and data[0] == "cell" and data[1] in base.registers:
        return False
    return base.drivers.get(pins.get("D")) is None or base.drivers[pins["D"]][1] != source[1]


def fixed_company(member, members, fixed, assignment):
    count = 0
    for net, group in members.items():
        if member in group:
            count += (net in fixed) + sum(1 for other in group if other in assignment)
    return count


def relax(movable, members, fixed, position, assignment, weights, rounds=40):
    """Each unassigned member at the weighted mean of what shares its nets.

    Each net pulls a member with its weight, one unless the net is a late
    base net or a cut, shared among its other pins: the fixed place of its
    driver or load, and the other members. A net of many members thus pulls
    no harder than one of two.
    """
    neighbours = {member: [] for member in movable}
    for net, group in members.items():
        for member in group:
            others = [other for other in group if other != member]
            count = len(others) + (net in fixed)
            if not count:
                continue
            share = weights.get(net, 1) / count
            if net in fixed:
                neighbours[member].append(("net", net, share))
            neighbours[member].extend(("member", other, share) for other in others)
    anchors = [place for place in fixed.values()]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    for member in movable:
        if member in assignment:
            position[member] = assignment[member][1:]
        elif member not in position:
            position[member] = centre
    for _ in range(rounds):
        for member in movable:
            if member in assignment:
                continue
            points = []
            for kind, value, share in neighbours[member]:
                points.append((fixed[value] if kind == "net" else position[value], share))
            if points:
                total = sum(weight for _, weight in points)
                position[member] = (sum(place[0] * weight for place, weight in points) / total,
                                    sum(place[1] * weight for place, weight in points) / total)


class Nets:
    """Places of the base nets' drivers."""

    def __init__(self, design, cells, components):
        self.components = components
        self.driver = {}
        for name, (master, pins) in design["cells"].items():
            outputs = cells[master]["outputs"] if master in cells else {}
            for pin, net in pins.items():
                if pin in outputs or (master not in cells and pin.startswith("rdata_out")):
                    self.driver[net] = name

    def place(self, net):
        name = self.driver.get(net)
        if name is None or name not in self.components:
            logic.fail(f"base net {net} has no placed driver")
        return self.components[name][1:]


if __name__ == "__main__":
    sys.exit(main())
