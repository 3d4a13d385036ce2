#!/usr/bin/env python3
"""Smallest patch of a base netlist towards a new one, as logic in front of the changed registers."""

import argparse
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


def net_map(netlist):
    """Every driven net of the base by its literal, preferring cell outputs to ports."""
    found = {}
    outputs = set(netlist.design["outputs"])
    for net, driver in netlist.drivers.items():
        if driver[0] == "assign":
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
        rank = (driver[0] == "port", net in outputs, net)
        if literal not in found or rank < found[literal]:
            found[literal] = rank
    return {literal: rank[2] for literal, rank in found.items()}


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
        base_nets = net_map(base)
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
        "targets": {f"out{index}": {"register": key, "role": role} for index, (key, role, _) in enumerate(targets)},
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
