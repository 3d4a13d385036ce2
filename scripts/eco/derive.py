#!/usr/bin/env python3
"""Smallest patch of a base netlist towards a new one, as logic in front of the changed registers."""

import argparse
import copy
import json
import os
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(__file__))
import logic
from compare import classify, compare_points, load


def net_map(netlist, allowed=None, slack=None):
    """Every driven net of the base by its literal, preferring cell outputs to ports.

    allowed, where given, says which nets the patch may load; slack, where
    given, makes the net with the most setup slack stand for its literal.
    """
    found = {}
    outputs = set(netlist.design["outputs"])
    for net, driver in netlist.drivers.items():
        if driver[0] == "assign":
            continue
        if allowed is not None and not allowed(net, driver):
            continue
        if driver[0] == "cell" and driver[1] in netlist.clock_gates:
            continue
        # clock nets behind the clock gates are no logic
        try:
            literal = netlist.literal(net)
        except logic.EcoError:
            continue
        if literal in (0, 1):
            continue
        # nets to the output ports last, since a tap there loads the port
        margin = slack.get(net) if slack is not None else None
        rank = (driver[0] == "port", net in outputs, -(margin if margin is not None else float("inf")), net)
        if literal not in found or rank < found[literal]:
            found[literal] = rank
    return {literal: rank[-1] for literal, rank in found.items()}


class Patch:
    """The new logic between base nets and the changed registers' data pins."""

    def __init__(self, graph, base_nets, new_registers):
        self.graph = graph
        self.base_nets = base_nets
        self.new_registers = new_registers
        self.refuted = set()
        self.refuted_nodes = set()
        self.index()

    def index(self):
        """Base literals by their simulation words, after each refinement."""
        self.signatures = {}
        for literal in self.base_nets:
            self.signatures.setdefault(self.graph.value(literal), []).append(literal)

    def base_equal(self, literal):
        """A base literal equal to this one by simulation, exact or still to be proved."""
        # the answer is a literal equal to this one; the module inverts a base
        # net that holds its complement
        if literal in self.base_nets or literal ^ 1 in self.base_nets:
            return literal, True
        # A node whose first match was refuted is rebuilt from its fanins, since
        # a rarely true node can match a long list of rarely true base nets
        if literal in self.refuted_nodes:
            return None, False
        signature = self.graph.value(literal)
        for wanted, flip in ((signature, 0), (signature ^ self.graph.mask, 1)):
            for other in self.signatures.get(wanted, []):
                if (literal, other ^ flip) not in self.refuted:
                    return other ^ flip, False
        return None, False

    def extract(self, targets):
        """Patch nodes and leaves for every target literal; candidate pairs still to prove."""
        graph = self.graph
        nodes, leaves, candidates = set(), {}, []
        stack = list(targets)
        seen = set()
        while stack:
            literal = stack.pop() & ~1
            if literal in seen:
                continue
            seen.add(literal)
            node = literal >> 1
            if node == 0:
                continue
            name = graph.leaf_names.get(node)
            if name is not None and (name in self.new_registers or name.startswith("tie:")):
                leaves[literal] = ("input", name)
                continue
            base, exact = self.base_equal(literal)
            if base is not None:
                leaves[literal] = ("base", base)
                if not exact:
                    candidates.append((literal, base))
                continue
            if name is not None:
                logic.fail(f"register {name} of the new netlist is not in the base")
            nodes.add(node)
            stack.extend(graph.fanins[node])
        return nodes, leaves, candidates


class Structure:
    """Loads of every base net, the nets that drive a net through gates, and
    the registers that a net reaches."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for name, (master, pins) in netlist.design["cells"].items():
            cell = netlist.cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    continue
                if cell is None and pin.startswith("rdata_out"):
                    continue
                self.loads.setdefault(net, []).append((name, pin))
        self.ports = set(netlist.design["outputs"]) | {right for _, right in netlist.design["assigns"]}

    def outputs_of(self, cell):
        master, pins = self.netlist.design["cells"][cell]
        return [pins[pin] for pin in self.netlist.cells[master]["outputs"] if pin in pins]

    def fanout(self, cell, limit=4000):
        """Registers whose data pins the cell's outputs reach through gates,
        with the nets on the way; None where they reach anything else."""
        registers = set()
        nets = set(self.outputs_of(cell))
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in self.ports:
                return None
            for load, pin in self.loads.get(current, []):
                if load in self.netlist.gates:
                    for output in self.outputs_of(load):
                        if output not in nets:
                            nets.add(output)
                            stack.append(output)
                elif load in self.netlist.registers and pin == "D":
                    registers.add(load)
                else:
                    return None
            if len(nets) > limit:
                return None
        return registers, nets

    def fanin(self, net, depth):
        """Input pins of the gates behind the net, up to depth gates back, as
        (level, cell, pin, net driving the pin)."""
        found = []
        seen = {net}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                driver = self.netlist.drivers.get(current)
                if driver is None or driver[0] != "cell" or driver[1] not in self.netlist.gates:
                    continue
                master, pins = self.netlist.design["cells"][driver[1]]
                for pin in self.netlist.cells[master]["inputs"]:
                    source = pins.get(pin)
                    if source is None:
                        continue
                    found.append((level, driver[1], pin, source))
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            frontier = following
        return found


def difference_cube(graph, difference, work):
    """Leaf values that every input on which the difference is true shares."""
    if graph.prove_equal(difference, 0):
        logic.fail("a difference to cut is empty")
    model = graph.patterns[-1]
    leaves = [node for node in graph.cone([difference]) if graph.fanins[node] is None]
    candidates = [(node, model.get(node, 0)) for node in leaves]
    queries = [graph.conj(difference, 2 * node + value) for node, value in candidates]
    answers = graph.prove_batch([(query, 0) for query in queries], work)
    return {node: value for (node, value), answer in zip(candidates, answers) if answer}


def cube_literal(graph, cube):
    condition = 1
    for node, value in sorted(cube.items()):
        condition = graph.conj(condition, 2 * node + (1 - value))
    return condition


class Cuts:
    """Input pins of base gates on branches with slack in front of the
    changed registers, each cut from its net and driven by a new function:
    the net itself, except under a cube of register and port values, where
    it takes another value.

    A pin qualifies when every register that its gate reaches, changed or
    not, then takes the new netlist's next state, which is proved. This
    keeps the base's late data path to a register free of patch gates, and
    puts them on a branch with slack.
    """

    def __init__(self, graph, base, new, structure, slack, work, log):
        self.graph = graph
        self.base = base
        self.new = new
        self.structure = structure
        self.slack = slack
        self.work = work
        self.log = log
        self.new_names = {logic.register_key(name): name for name in new.registers}
        self.next_old = {}
        self.next_new = {}
        self.cubes = {}

    def old_state(self, name):
        if name not in self.next_old:
            self.next_old[name] = self.base.next_state(name)[0]
        return self.next_old[name]

    def new_state(self, name):
        if name not in self.next_new:
            key = logic.register_key(name)
            if key not in self.new_names:
                logic.fail(f"register {key} of the base is not in the new netlist")
            self.next_new[name] = self.new.next_state(self.new_names[key])[0]
        return self.next_new[name]

    def states_with(self, cut, value, registers, nets):
        """Next states of the registers with the cut pins driven by value."""
        cell, cut_pins, _ = cut
        clone = copy.copy(self.base)
        design = dict(self.base.design)
        design["cells"] = dict(design["cells"])
        master, pins = design["cells"][cell]
        design["cells"][cell] = (master, {**pins, **{pin: f"cut:{cell}/{cut_pins[0]}" for pin in cut_pins}})
        clone.design = design
        clone.literals = {name: literal for name, literal in self.base.literals.items() if name not in nets}
        clone.literals[f"cut:{cell}/{cut_pins[0]}"] = value
        return {name: clone.next_state(name)[0] for name in sorted(registers)}

    def holds(self, cut, cube, value, registers, nets, prove=True):
        """The cut pin's new function where every register then takes its new next state."""
        graph = self.graph
        replaced = graph.ite(cube_literal(graph, cube), value, self.base.literal(cut[2]))
        states = self.states_with(cut, replaced, registers, nets)
        pairs = [(states[name], self.new_state(name)) for name in sorted(registers)]
        literals = [literal for pair in pairs for literal in pair]
        for forced in (cube, {}):
            words = graph.simulate_cone(literals, forced)
            if any(words[2 * index] != words[2 * index + 1] for index in range(len(pairs))):
                return None
        if prove and not all(graph.prove_batch(pairs, tempfile.mkdtemp(dir=self.work))):
            return None
        return replaced

    def attempt(self, cut, registers, nets, changed):
        graph = self.graph
        key = tuple(changed)
        if key not in self.cubes:
            difference = 0
            for name in changed:
                difference = graph.disj(difference, graph.xor(self.old_state(name), self.new_state(name)))
            self.cubes[key] = difference_cube(graph, difference, tempfile.mkdtemp(dir=self.work))
        cube = dict(self.cubes[key])
        # The value under the cube: a constant, or where the cut decides the
        # first changed register alone, the value that gives its new state
        values = [0, 1]
        free = graph.leaf(f"cut:{cut[0]}/{cut[1][0]}")
        state = self.states_with(cut, free, changed[:1], nets)[changed[0]]
        low = graph.substitute(state, {**cube, free >> 1: 0})
        high = graph.substitute(state, {**cube, free >> 1: 1})
        words = graph.simulate_cone([high, low])
        if words[0] == words[1] ^ ((1 << 1024) - 1) and \
                graph.prove_batch([(high, low ^ 1)], tempfile.mkdtemp(dir=self.work))[0]:
            values.append(graph.xor(graph.substitute(self.new_state(changed[0]), cube), low))
        for value in values:
            if self.holds(cut, cube, value, registers, nets) is None:
                continue
            # fewer cube terms, fewer gates: drop each term that simulation
            # allows, then prove the result, and keep all terms if it fails
            reduced = dict(cube)
            for node in sorted(cube, key=lambda node: graph.leaf_names[node]):
                trial = {other: bit for other, bit in reduced.items() if other != node}
                if trial and self.holds(cut, trial, value, registers, nets, prove=False) is not None:
                    reduced = trial
            replaced = self.holds(cut, reduced, value, registers, nets)
            if replaced is None:
                reduced = cube
                replaced = self.holds(cut, cube, value, registers, nets)
            return reduced, value, replaced
        return None

    def search(self, changed_names, cut_slack, cut_gain, depth, tries):
        """Cuts for as many changed registers as the slack allows, worst data pin first."""
        cuts = []
        covered = set()
        excluded = set()

        def data_slack(name):
            value = self.slack.get(self.base.registers[name][1]["D"])
            return value if value is not None else float("inf")

        for name in sorted(changed_names, key=lambda name: (data_slack(name), name)):
            if name in covered:
                continue
            data = self.base.registers[name][1]["D"]
            floor = max(cut_slack, data_slack(name) + cut_gain) if data_slack(name) != float("inf") else cut_slack
            # the pins of one gate on one net are cut together, since a gate
            # may take a net on two pins
            grouped = {}
            for level, cell, pin, net in self.structure.fanin(data, depth):
                grouped.setdefault((cell, net), (level, []))[1].append(pin)
            candidates = []
            for (cell, net), (level, pins) in grouped.items():
                values = [self.slack.get(f"{cell}/{pin}") for pin in pins]
                if None not in values and min(values) >= floor:
                    candidates.append((-min(values), level, cell, tuple(sorted(set(pins))), net))
            tried = 0
            self.log(f"{name}: {data_slack(name):.1f} ps at its data, {len(candidates)} input pins of its cone "
                     f"within {depth} gates have {floor:.1f} ps or more")
            # nearest the data pin first: a pin there decides the register
            # alone more often than one at the cone's leaves
            for margin, level, cell, pins, net in sorted(candidates, key=lambda entry: (entry[1], entry[0], entry[2:])):
                if tried >= tries:
                    break
                found = self.structure.fanout(cell)
                if found is None:
                    continue
                registers, nets = found
                if registers & covered or name not in registers or len(registers) > 64:
                    continue
                tried += 1
                changed = sorted(registers & changed_names)
                cut = (cell, pins, net)
                result = self.attempt(cut, registers, nets, changed)
                if result is None:
                    continue
                cube, value, replaced = result
                terms = ", ".join(f"{'' if bit else '!'}{self.graph.leaf_names[node]}" for node, bit in sorted(cube.items()))
                self.log(f"cut {cell}/{'+'.join(pins)} on {net} ({-margin:.1f} ps, {level} gates before "
                         f"{name}'s data at {data_slack(name):.1f} ps): {len(changed)} changed and "
                         f"{len(registers) - len(changed)} unchanged registers, value "
                         f"{'0' if value == 0 else '1' if value == 1 else 'new'} where {terms}")
                cuts.append({"cell": cell, "pin": pins[0], "pins": list(pins), "net": net, "literal": replaced,
                             "registers": sorted(registers), "changed": changed})
                covered |= registers
                excluded |= nets
                break
            else:
                self.log(f"no cut for {name} ({data_slack(name):.1f} ps at its data), {tried} tried")
        return cuts, covered, excluded


def change_cube(graph, old, new, work):
    """Leaf values that every input on which old and new differ shares, and new under them."""
    difference = graph.xor(old, new)
    if graph.prove_equal(difference, 0):
        logic.fail("a changed register's data is unchanged")
    model = graph.patterns[-1]
    leaves = [node for node in graph.cone([difference]) if graph.fanins[node] is None]
    candidates = [(node, model.get(node, 0)) for node in leaves]
    queries = [graph.conj(difference, 2 * node + value) for node, value in candidates]
    answers = graph.prove_batch([(query, 0) for query in queries], work)
    cube = {node: value for (node, value), answer in zip(candidates, answers) if answer}
    condition = 1
    for node, value in sorted(cube.items()):
        condition = graph.conj(condition, 2 * node + (1 - value))
    values = {node: value for node, value in cube.items()}
    return condition, graph.substitute(new, values), cube


def patch_module(graph, nodes, leaves, targets, base_nets, module_inputs):
    """Verilog of the patch, with base nets and new inputs as ports and one output a target."""
    names = {}
    ports = []
    lines = []

    def signal(literal):
        node_literal = literal & ~1
        text = names[node_literal]
        return f"~{text}" if literal & 1 else text

    for literal, (kind, value) in sorted(leaves.items()):
        if kind == "base":
            polarity = 0 if value in base_nets else 1
            net = base_nets[value ^ polarity]
            port = module_inputs.setdefault(("base", net), f"in{len(module_inputs)}")
            names[literal] = port if not polarity else f"(~{port})"
        elif value.startswith("reg:"):
            # a spare flop gives the new register's complement on QN
            port = module_inputs.setdefault(("register", value[4:]), f"in{len(module_inputs)}")
            names[literal] = f"(~{port})"
        else:
            port = module_inputs.setdefault(("tie", value[4:]), f"in{len(module_inputs)}")
            names[literal] = port
    for node in sorted(nodes):
        a, b = graph.fanins[node]
        names[2 * node] = f"n{node}"
        lines.append(f"  wire n{node} = {signal(a)} & {signal(b)};")
    outputs = []
    for index, (_, _, literal) in enumerate(targets):
        if literal in (0, 1):
            value = f"1'b{literal}"
        else:
            value = signal(literal)
        outputs.append(f"out{index}")
        lines.append(f"  assign out{index} = {value};")
    ports = sorted(set(module_inputs.values()), key=lambda text: int(text[2:]))
    header = "module patch(" + ", ".join(ports + outputs) + ");\n"
    header += "".join(f"  input {port};\n" for port in ports)
    header += "".join(f"  output {port};\n" for port in outputs)
    return header + "\n".join(lines) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--free-tie", action="append", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--inserted-port", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder for the patch")
    parser.add_argument("--slack", help="setup slack in ps of each base net; without it, no cut and no slack rule")
    parser.add_argument("--cut-slack", type=float, default=60.0,
                        help="least slack in ps of a base net that the patch cuts")
    parser.add_argument("--cut-gain", type=float, default=40.0,
                        help="least slack in ps by which a cut net must beat its register's data pin")
    parser.add_argument("--cut-depth", type=int, default=10, help="gates before a data pin to look for a cut")
    parser.add_argument("--cut-tries", type=int, default=30, help="nets tried for a cut, per register")
    parser.add_argument("--load-slack", type=float, default=None,
                        help="least slack in ps of a gate-driven base net that the patch loads")
    args = parser.parse_args()
    start = time.time()

    def log(message):
        print(f"[{time.time() - start:6.1f} s] {message}", flush=True)

    os.makedirs(args.out, exist_ok=True)
    try:
        cells = logic.read_liberty(logic.liberty_files(args.flow_home))
        graph = logic.Graph()
        base = load(graph, cells, args.base, "base", args.free_tie, args.spare_prefix)
        new = load(graph, cells, args.new, "new", args.free_tie, args.spare_prefix)
        points = compare_points(base, new, args.inserted_port)
        result = classify(graph, points, log)
        removed = [name for name, state in result.items() if state == "removed"]
        if removed:
            logic.fail(f"the new netlist lacks {len(removed)} points of the base, such as {removed[0]}")
        changed = [name for name, state in result.items() if state in ("changed", "added")]
        odd = [name for name in changed if not name.startswith("reg:")]
        if odd:
            logic.fail(f"outputs or macro inputs changed, which a patch in front of registers can't reach: {odd}")
        log(f"{len(changed)} registers to patch")

        # Cuts on branches with slack, where the slack file is given
        slack = logic.read_slack(args.slack) if args.slack else None
        cuts, covered, excluded = [], set(), set()
        if slack is not None:
            keys = {logic.register_key(name): name for name in base.registers}
            changed_names = {keys[point[4:]] for point in changed if result[point] == "changed"}
            cuts, covered, excluded = Cuts(graph, base, new, Structure(base), slack, args.out, log).search(
                changed_names, args.cut_slack, args.cut_gain, args.cut_depth, args.cut_tries)
            log(f"{len(cuts)} cuts serve {len(covered & changed_names)} of {len(changed_names)} changed registers")

        # Targets: each changed or added register's data, with its clock enable unchanged
        new_names = {logic.register_key(name): name for name in new.registers}
        base_names = {logic.register_key(name): name for name in base.registers}
        targets = []
        added = []
        enables = []
        old_nets = {}
        pin_checks = []
        for point in changed:
            key = point[4:]
            _, data, enable, root = new.next_state(new_names[key])
            if result[point] == "added":
                if enable != 1:
                    logic.fail(f"new register {key} has a clock gate, which a spare flop can't take")
                added.append((key, root))
            else:
                _, _, base_enable, base_root = base.next_state(base_names[key])
                if root != base_root:
                    logic.fail(f"register {key} changes its clock from {base_root} to {root}")
                enables.append((key, base_enable, enable))
            if result[point] == "added":
                targets.append((key, "data", data))
                continue
            if base_names[key] in covered:
                continue
            # The base's data keeps its path, and enters the patch at its last two
            # gates: data = nand(hold, nand(!change, old)), with hold = !(change & new)
            old_data = base.next_state(base_names[key])[1]
            condition, value, cube = change_cube(graph, old_data, data, tempfile.mkdtemp(dir=args.out))
            names = ", ".join(f"{'' if v else '!'}{graph.leaf_names[n]}" for n, v in sorted(cube.items()))
            log(f"{key}: changes where {names}")
            old_nets[key] = base.registers[base_names[key]][1]["D"]
            pin_checks.append((key, base.literal(old_nets[key]), old_data))
            targets.append((key, "keep", condition ^ 1))
            targets.append((key, "hold", graph.conj(condition, value) ^ 1))
        for cut in cuts:
            targets.append((f"{cut['cell']}/{cut['pin']}", "cut", cut["literal"]))
        # the scan flop's data pin carries the register's data in functional mode
        answers = graph.prove_batch([(a, b) for _, a, b in pin_checks], tempfile.mkdtemp(dir=args.out))
        for (key, _, _), answer in zip(pin_checks, answers):
            if not answer:
                logic.fail(f"register {key}'s data pin is not its data in the base")
        answers = graph.prove_batch([(a, b) for _, a, b in enables], tempfile.mkdtemp(dir=args.out)) if enables else []
        for (key, _, _), answer in zip(enables, answers):
            if not answer:
                logic.fail(f"register {key} changes its clock enable")

        # The new registers' states are patch inputs, taken from the spare flops
        new_registers = {f"reg:{key}" for key, _ in added}
        def allowed(net, driver):
            if net in excluded:
                return False
            if slack is None or args.load_slack is None or driver[0] != "cell" or driver[1] in base.registers:
                return True
            # a driver weaker than x1 can't drive a spare's pin over the
            # tens of um that may lie between them
            if re.search(r"xp\d+_", base.design["cells"][driver[1]][0]):
                return False
            value = slack.get(net)
            return value is None or value >= args.load_slack

        base_nets = net_map(base, allowed, slack)
        # a cut's own net is its patch's input, as it stands in the base
        for cut in cuts:
            base_nets[base.literal(cut["net"])] = cut["net"]
        graph.simulate()
        patch = Patch(graph, base_nets, new_registers)
        for round_number in range(20):
            nodes, leaves, candidates = patch.extract([literal for _, _, literal in targets])
            if not candidates:
                break
            answers = graph.prove_batch(candidates, tempfile.mkdtemp(dir=args.out))
            refuted = [pair for pair, answer in zip(candidates, answers) if not answer]
            log(f"round {round_number}: {len(candidates)} base nets matched, {len(refuted)} refuted")
            if not refuted:
                break
            patch.refuted.update(refuted)
            patch.refuted_nodes.update(literal for literal, _ in refuted)
            graph.simulate()
            patch.index()
            same = [pair for pair in refuted if graph.value(pair[0]) == graph.value(pair[1])]
            if same:
                log(f"  {len(same)} refuted pairs not separated: {same[:3]}")
        else:
            logic.fail("the match of base nets did not settle in 20 rounds")
        log(f"patch of {len(nodes)} and-nodes on {len(leaves)} leaves")
        module_inputs = {}
        text = patch_module(graph, nodes, leaves, targets, base_nets, module_inputs)
    except logic.EcoError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1
    with open(os.path.join(args.out, "patch.v"), "w") as channel:
        channel.write(text)
    description = {
        "targets": {f"out{index}": ({"pin": key, "role": role} if role == "cut" else {"register": key, "role": role})
                    for index, (key, role, _) in enumerate(targets)},
        "cuts": [{key: cut[key] for key in ("cell", "pin", "pins", "net", "registers", "changed")} for cut in cuts],
        "old_data": old_nets,
        "added": [{"register": key, "clock": root} for key, root in added],
        "inputs": {port: {"kind": kind, "name": name} for (kind, name), port in module_inputs.items()},
        "changed": changed,
        "ties": {name: new.design["cells"][name][0] for name in sorted(new.free_ties)},
    }
    with open(os.path.join(args.out, "patch.json"), "w") as channel:
        json.dump(description, channel, indent=1)
    print(f"{len(targets)} targets, {len(nodes)} and-nodes, {len(module_inputs)} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
