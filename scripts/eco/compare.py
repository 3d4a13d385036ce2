#!/usr/bin/env python3
"""Registers, outputs and macro inputs whose next state differs between two netlists."""

import argparse
import sys
import tempfile
import time

sys.path.insert(0, __import__("os").path.dirname(__file__))
import logic


def compare_points(base, new, inserted=()):
    """Compare points of both netlists: name to (base literal or None, new literal or None).

    Output ports that layout inserts (the scan outputs) are not compared.
    """
    points = {}
    base_registers = {logic.register_key(name): name for name in base.registers}
    new_registers = {logic.register_key(name): name for name in new.registers}
    for key in sorted(set(base_registers) | set(new_registers)):
        literals = []
        for netlist, names in ((base, base_registers), (new, new_registers)):
            literals.append(netlist.next_state(names[key])[0] if key in names else None)
        points[f"reg:{key}"] = literals
    for port in sorted(set(base.design["outputs"]) | set(new.design["outputs"])):
        if any(port.startswith(prefix + "[") or port == prefix for prefix in inserted):
            continue
        literals = []
        for netlist in (base, new):
            literals.append(netlist.literal(port) if port in netlist.design["outputs"] else None)
        points[f"out:{port}"] = literals
    for name in sorted(set(base.macros) | set(new.macros)):
        pins = set()
        for netlist in (base, new):
            if name in netlist.macros:
                pins |= {pin for pin in netlist.macros[name][1] if not pin.startswith("rdata_out")}
        for pin in sorted(pins):
            literals = []
            for netlist in (base, new):
                macro = netlist.macros.get(name)
                if macro is None or pin not in macro[1]:
                    literals.append(None)
                elif pin in ("rclk", "wclk"):
                    literals.append(netlist.clock_enable(macro[1][pin])[0])
                else:
                    literals.append(netlist.literal(macro[1][pin]))
            points[f"macro:{name}/{pin}"] = literals
    return points


def classify(graph, points, log):
    """Each point as equal (proved), changed (a counterexample), added or removed."""
    graph.simulate()
    result = {}
    open_points = []
    for name, (base_literal, new_literal) in points.items():
        if base_literal is None:
            result[name] = "added"
        elif new_literal is None:
            result[name] = "removed"
        elif base_literal == new_literal:
            result[name] = "equal"
        elif graph.value(base_literal) != graph.value(new_literal):
            result[name] = "changed"
        else:
            open_points.append(name)
    log(f"{len(open_points)} points need a proof")
    with tempfile.TemporaryDirectory() as work:
        answers = graph.prove_batch([points[name] for name in open_points], work)
    for name, answer in zip(open_points, answers):
        result[name] = "equal" if answer else "changed"
    return result


def load(graph, cells, path, label, free_ties, spare_prefix="spare_"):
    """A netlist in the graph; unused spare cells are set aside, since they drive nothing."""
    design = logic.read_verilog(path)
    # a spare with every output open drives nothing
    spares = {}
    for name in list(design["cells"]):
        master, pins = design["cells"][name]
        if name.startswith(spare_prefix) and master in cells and not any(pin in pins for pin in cells[master]["outputs"]):
            spares[name] = design["cells"].pop(name)
    ties = {name for name, (master, _) in design["cells"].items()
            if master.startswith("TIE") and any(name.startswith(prefix) for prefix in free_ties)}
    netlist = logic.Netlist(graph, design, cells, label, free_ties=ties)
    netlist.spares = spares
    netlist.spare_prefix = spare_prefix
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--free-tie", action="append", default=[],
                        help="instance prefix of tie cells that are compare points of their own")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output port that layout inserts, not compared")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    def log(message):
        print(f"[{time.time() - start:6.1f} s] {message}", flush=True)

    try:
        cells = logic.read_liberty(logic.liberty_files(args.flow_home))
        graph = logic.Graph()
        base = load(graph, cells, args.base, "base", args.free_tie)
        new = load(graph, cells, args.new, "new", args.free_tie)
        log(f"read {len(base.registers)} and {len(new.registers)} registers")
        points = compare_points(base, new, args.inserted_port)
        log(f"{len(points)} compare points, {len(graph.fanins)} graph nodes")
        result = classify(graph, points, log)
    except logic.EcoError as error:
        print(f"ECO COMPARE FAIL: {error}")
        return 1
    counts = {}
    for state in result.values():
        counts[state] = counts.get(state, 0) + 1
    with open(args.report, "w") as channel:
        for name, state in result.items():
            if state != "equal":
                channel.write(f"{state}\t{name}\n")
    for state in ("equal", "changed", "added", "removed"):
        print(f"{state:8} {counts.get(state, 0):6d}")
    for name, state in result.items():
        if state != "equal":
            print(f"  {state:8} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
