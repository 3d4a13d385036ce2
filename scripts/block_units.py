"""Units of the block, and the units that the outputs of each logic cell of a DEF reach."""
import re
from collections import defaultdict, namedtuple

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "fakeregfile")

Connections = namedtuple("Connections", "masters driven loads drivers")


def unit_of(name):
    if name.startswith("u_lane["):
        for part in ("u_volterra", "u_table", "u_estimate"):
            if f".{part}." in name:
                return {"u_volterra": "lanes: Volterra sections",
                        "u_table": "lanes: table units",
                        "u_estimate": "lanes: estimate and residual"}[part]
        return "lanes: sample slots, flags and residual registers"
    if name.startswith("u_delay."):
        return "delay line"
    if name.startswith(("u_ring.", "u_mailbox.", "u_req_sync.")):
        return "ring node and mailbox"
    return "pin registers, reset and sweep"


def read_connections(path, text=None):
    """Masters by instance, the nets that each instance drives, the loads of
    each net and the driving pin of each net, with DEF escapes removed."""
    if text is None:
        with open(path) as handle:
            text = handle.read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        raise ValueError(f"{path} lacks its COMPONENTS or NETS section") from None
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M)}
    driven = defaultdict(list)
    loads = defaultdict(list)
    drivers = {}
    for block in nets.split(";"):
        found = re.search(r"-\s+(\S+)", block)
        if not found:
            continue
        net = found.group(1)
        # Connections stand before the first property; the routed wiring
        # after it holds coordinate pairs in the same brackets.
        connections = re.split(r"\s\+\s", block, maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                driven[inst].append(net)
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return Connections(masters, driven, loads, drivers)


def unit_reach(connections):
    """A function that gives the units reached by the outputs of a logic
    cell, through other logic cells, up to registers, clock gates, macros and
    output ports."""
    masters, driven, loads = connections.masters, connections.driven, connections.loads
    reached = {}

    def ends(inst):
        if inst in reached:
            return reached[inst]
        reached[inst] = set()
        found = set()
        stack = [inst]
        seen = {inst}
        while stack:
            current = stack.pop()
            for net in driven.get(current, []):
                for load, _ in loads.get(net, []):
                    if load == "PIN":
                        found.add("output ports")
                    elif masters.get(load, "").startswith(SEQUENTIAL):
                        found.add(unit_of(load))
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        reached[inst] = found
        return found

    return ends
