"""Gate netlists as one and-inverter graph, for the metal-only patch."""

import gzip
import os
import random
import re
import subprocess
import sys
import tempfile


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# Liberty functions

def read_liberty(paths):
    """Pin directions and functions of every cell, by master name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as channel:
                text = channel.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\n\s*cell \(([\w]+)\) \{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "ff": None, "icg": False}
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction : (\w+);", pin_body)
                if not direction:
                    continue
                function = re.search(r'\n\s*function : "([^"]*)";', pin_body)
                if direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
            ff = re.search(r'ff \((\w+),\s*(\w+)\) \{.*?clocked_on : "(\w+)";.*?next_state : "([^"]*)";',
                           body, re.S)
            if ff:
                cell["ff"] = {"state": ff.group(1), "clock": ff.group(3), "next": ff.group(4)}
            if "clock_gating_integrated_cell" in body:
                cell["icg"] = True
            cells[name] = cell
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


class Expression:
    """Recursive-descent parser of a Liberty function."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
        if "".join(self.tokens).replace(" ", "") != re.sub(r"\s+", "", text):
            fail(f"cannot read the function '{text}'")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            fail(f"cannot read the function at '{self.peek()}'")
        return tree

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            tree = ("not", [self.parse_unary()])
        elif self.peek() == "(":
            self.take()
            tree = self.parse_or()
            if self.take() != ")":
                fail("unbalanced parentheses in a function")
        else:
            token = self.take()
            if token is None:
                fail("a function ends early")
            tree = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree


# And-inverter graph
# A literal is twice a node's number, plus one when complemented. Node 0 is
# the constant 0, so literal 1 is the constant 1.

class Graph:
    def __init__(self):
        self.fanins = [None]
        self.leaves = {}
        self.leaf_names = {}
        self.table = {}
        self.patterns = []

    def leaf(self, name):
        if name not in self.leaves:
            self.fanins.append(None)
            node = len(self.fanins) - 1
            self.leaves[name] = node
            self.leaf_names[node] = name
        return 2 * self.leaves[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.fanins.append(key)
            self.table[key] = len(self.fanins) - 1
        return 2 * self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def ite(self, select, high, low):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def evaluate(self, tree, pins):
        kind, body = tree
        if kind == "const":
            return body
        if kind == "pin":
            if body not in pins:
                fail(f"function names an unknown pin {body}")
            return pins[body]
        values = [self.evaluate(child, pins) for child in body]
        if kind == "not":
            return values[0] ^ 1
        result = values[0]
        for value in values[1:]:
            result = {"and": self.conj, "or": self.disj, "xor": self.xor}[kind](result, value)
        return result

    # Simulation with random words, one bit a pattern
    # Words of four biases, since decodes of wide fields are rarely hit by
    # even odds alone
    def simulate(self, width=512, seed=1):
        generator = random.Random(seed)
        biases = (0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.5)
        mask = (1 << (width * len(biases) + len(self.patterns))) - 1
        values = [0] * len(self.fanins)
        for node, fanin in enumerate(self.fanins):
            if node == 0:
                continue
            if fanin is None:
                word = 0
                for bias in biases:
                    chunk = 0
                    for _ in range(4):
                        chunk = (chunk << (width // 4)) | self.biased(generator, width // 4, bias)
                    word = (word << width) | chunk
                for pattern in self.patterns:
                    word = (word << 1) | pattern.get(node, 0)
                values[node] = word
            else:
                a, b = fanin
                va = values[a >> 1] ^ (mask if a & 1 else 0)
                vb = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = va & vb
        self.values = values
        self.mask = mask

    @staticmethod
    def biased(generator, width, bias):
        if bias == 0.5:
            return generator.getrandbits(width)
        word = 0
        for bit in range(width):
            if generator.random() < bias:
                word |= 1 << bit
        return word

    def simulate_cone(self, literals, forced=None, width=1024, seed=7):
        """Words of the literals under random leaves, with some leaves held at a value.

        Only the literals' cones are simulated, so that a trial in front of a
        few registers costs no pass over the whole graph.
        """
        forced = forced or {}
        mask = (1 << width) - 1
        values = {0: 0}
        for node in self.cone(literals):
            fanin = self.fanins[node]
            if fanin is None:
                if node in forced:
                    values[node] = mask if forced[node] else 0
                else:
                    generator = random.Random(seed * 1000003 + node)
                    word = 0
                    for bias in (0.5, 0.1, 0.9, 0.5):
                        word = (word << (width // 4)) | self.biased(generator, width // 4, bias)
                    values[node] = word
            else:
                a, b = fanin
                values[node] = (values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0))
        return [values[literal >> 1] ^ (mask if literal & 1 else 0) for literal in literals]

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def cone(self, literals):
        """Nodes in the transitive fanin of the literals, in topological order."""
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.fanins[node] is not None:
                stack.extend(fanin >> 1 for fanin in self.fanins[node])
        return sorted(seen)

    def prove_batch(self, pairs, work, budget_s=600, fallback=True):
        """For each pair of literals: True if proved equal, False on a counterexample.

        The miter of all pairs is swept with ABC, whose fraiging follows the
        internal equivalences of two similar structures; each output left open
        after it goes to the SAT solver alone.
        """
        if not pairs:
            return []
        nodes = self.cone([literal for pair in pairs for literal in pair])
        number = {0: 0}
        leaves = [node for node in nodes if self.fanins[node] is None]
        ands = [node for node in nodes if self.fanins[node] is not None]
        for index, node in enumerate(leaves + ands):
            number[node] = index + 1

        def aiger(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        next_variable = len(leaves) + len(ands) + 1
        lines = []
        outputs = []
        for a, b in pairs:
            # a xor b as three and gates
            x = 2 * next_variable
            y = 2 * (next_variable + 1)
            z = 2 * (next_variable + 2)
            lines.append(f"{x} {aiger(a)} {aiger(b) ^ 1}")
            lines.append(f"{y} {aiger(a) ^ 1} {aiger(b)}")
            lines.append(f"{z} {x ^ 1} {y ^ 1}")
            outputs.append(z ^ 1)
            next_variable += 3
        maximum = next_variable - 1
        miter = os.path.join(work, "miter.aig")
        swept = os.path.join(work, "swept.blif")
        gates = [(2 * number[node], aiger(self.fanins[node][0]), aiger(self.fanins[node][1])) for node in ands]
        for line in lines:
            gates.append(tuple(int(value) for value in line.split()))

        def encode(value):
            data = bytearray()
            while value & ~0x7f:
                data.append((value & 0x7f) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(miter, "wb") as channel:
            channel.write(f"aig {maximum} {len(leaves)} 0 {len(outputs)} {len(gates)}\n".encode())
            for output in outputs:
                channel.write(f"{output}\n".encode())
            for lhs, first, second in gates:
                high, low = max(first, second), min(first, second)
                if not lhs > high:
                    fail("the miter's gates are out of order")
                channel.write(encode(lhs - high) + encode(high - low))
        script = f"read_aiger {miter}; strash; fraig -C 100000; write_blif {swept}"
        try:
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                                    timeout=budget_s, env=dict(os.environ, TMPDIR="/tmp"))
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the miter sweep did not finish: {error}")
        if result.returncode != 0 or not os.path.exists(swept):
            fail(f"the miter sweep failed: {result.stdout[-300:]} {result.stderr[-300:]}")
        with open(swept) as channel:
            text = channel.read()
        outputs_line = re.search(r"\.outputs ((?:[^\n\\]|\\\n)*)", text)
        if not outputs_line:
            fail("the swept miter has no outputs")
        names = outputs_line.group(1).replace("\\\n", " ").split()
        if len(names) != len(pairs):
            fail(f"the swept miter has {len(names)} outputs for {len(pairs)} pairs")
        constant = set()
        for block in re.finditer(r"\.names ([^\n]*)\n((?:[01-]+ ?[01]?\n)*)", text):
            signals = block.group(1).split()
            cover = block.group(2).strip()
            if len(signals) == 1 and cover == "":
                constant.add(signals[0])
        answers = []
        for index, (a, b) in enumerate(pairs):
            if names[index] in constant:
                answers.append(True)
            else:
                answers.append(self.prove_equal(a, b) if fallback else None)
        return answers

    def substitute(self, literal, values):
        """The literal's function with some leaves set to constants."""
        memo = {}
        for node in self.cone([literal]):
            fanin = self.fanins[node]
            if fanin is None:
                memo[node] = values.get(node, 2 * node)
            else:
                a, b = fanin
                memo[node] = self.conj(memo.get(a >> 1, 0) ^ (a & 1) if a >> 1 else a,
                                       memo.get(b >> 1, 0) ^ (b & 1) if b >> 1 else b)
        if literal >> 1 == 0:
            return literal
        return memo[literal >> 1] ^ (literal & 1)

    def prove_equal(self, a, b, budget_s=120):
        """True when a == b for every input, False on a counterexample."""
        if a == b:
            return True
        nodes = self.cone([a, b])
        number = {node: index + 1 for index, node in enumerate(nodes)}
        variables = len(nodes) + 1
        clauses = []

        # false is a variable held at 0, for constant literals
        false = variables
        clauses.append([-false])

        def variable(literal):
            if literal >> 1 == 0:
                return -false if literal & 1 else false
            value = number[literal >> 1]
            return -value if literal & 1 else value

        for node in nodes:
            fanin = self.fanins[node]
            if fanin is None:
                continue
            out = number[node]
            ins = [variable(literal) for literal in fanin]
            clauses.append([-out, ins[0]])
            clauses.append([-out, ins[1]])
            clauses.append([out, -ins[0], -ins[1]])
        miter = variables + 1
        va = variable(a)
        vb = variable(b)
        clauses.append([-miter, va, vb])
        clauses.append([-miter, -va, -vb])
        clauses.append([miter, -va, vb])
        clauses.append([miter, va, -vb])
        clauses.append([miter])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as channel:
            channel.write(f"p cnf {miter} {len(clauses)}\n")
            for clause in clauses:
                channel.write(" ".join(map(str, clause)) + " 0\n")
            path = channel.name
        try:
            result = subprocess.run(["z3", "-dimacs", f"-T:{budget_s}", path], capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run the SAT solver: {error}")
        finally:
            os.unlink(path)
        first = result.stdout.split("\n", 1)[0].strip()
        if first in ("unsat", "s UNSATISFIABLE"):
            return True
        if first in ("sat", "s SATISFIABLE"):
            assignment = set()
            for line in result.stdout.splitlines()[1:]:
                if line.startswith("v "):
                    assignment.update(int(value) for value in line.split()[1:] if value != "0")
            self.patterns.append({node: 1 for node in nodes
                                  if self.fanins[node] is None and number[node] in assignment})
            return False
        fail(f"the SAT solver gave no answer ({first or result.stderr.strip()})")


# Structural Verilog

def read_verilog(path):
    """Ports, cell instances with their connections, and assigns of one module."""
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    design = {"inputs": [], "outputs": [], "cells": {}, "assigns": []}
    modules = 0
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        if statement == "endmodule" or statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module "):
                modules += 1
                continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement)
        if declaration:
            kind, width, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            if kind == "inout":
                fail(f"inout port in {path}")
            for name in names.split(","):
                name = unescape(name.strip())
                bits = [name] if width is None else [
                    f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                design["inputs" if kind == "input" else "outputs"].extend(bits)
            continue
        assign = re.match(r"^assign (.+?) = (.+)$", statement)
        if assign:
            design["assigns"].append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\w+) (\\\S+|[\w$]+) \((.*)\)$", statement)
        if instance:
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.\\?([\w\[\]]+)\s*\(([^()]*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    if not net.endswith("}"):
                        fail(f"cannot read the bus connection of {pin} on {name}")
                    parts = [part.strip() for part in net[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                elif net:
                    pins[pin] = net_name(net)
            design["cells"][unescape(name)] = (master, pins)
            continue
        fail(f"cannot read the statement '{statement[:80]}' in {path}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one")
    return design


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"1'[bhd]([01])", text)
    if constant:
        return f"1'b{constant.group(1)}"
    if text.startswith("{"):
        fail(f"concatenation '{text[:40]}' in a connection")
    text = re.sub(r"\s+(\[\d+\])$", r"\1", text)
    return unescape(text)


def register_key(name):
    """A register's name without the synthesis suffix, so that two netlists pair."""
    return name.split("$", 1)[0]


class Netlist:
    """One gate netlist in a shared graph: every net's literal, and each register's next state."""

    def __init__(self, graph, design, cells, label, free_ties=(), scan_enable="scan_en"):
        self.graph = graph
        self.design = design
        self.cells = cells
        self.label = label
        self.free_ties = free_ties
        self.drivers = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.clock_gates = {}
        self.literals = {}
        for port in design["inputs"]:
            self.drivers[port] = ("port", port)
        for left, right in design["assigns"]:
            self.claim(left, ("assign", right))
        for name, (master, pins) in design["cells"].items():
            cell = cells.get(master)
            if cell is None:
                if not pins:
                    continue
                self.macros[name] = (master, pins)
                for pin, net in pins.items():
                    if pin.startswith("rdata_out"):
                        self.claim(net, ("macro", name, pin))
                continue
            if cell["ff"]:
                self.registers[name] = (master, pins)
            elif cell["icg"]:
                self.clock_gates[name] = (master, pins)
            else:
                self.gates[name] = (master, pins)
            for pin in cell["outputs"]:
                if pin in pins:
                    self.claim(pins[pin], ("cell", name, pin))
        self.scan_enable = scan_enable

    def claim(self, net, driver):
        if net in self.drivers:
            fail(f"{self.label}: net {net} has two drivers")
        self.drivers[net] = driver

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        on_path = {net}
        stack = [(net, iter(self.inputs_of(net)))]
        while stack:
            current, pending = stack[-1]
            for other in pending:
                if other in self.literals:
                    continue
                if other in on_path:
                    fail(f"{self.label}: combinational loop through {other}")
                on_path.add(other)
                stack.append((other, iter(self.inputs_of(other))))
                break
            else:
                self.literals[current] = self.build(current)
                on_path.discard(current)
                stack.pop()
        return self.literals[net]

    def inputs_of(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return []
        if driver[0] == "assign":
            return [] if driver[1].startswith("1'b") else [driver[1]]
        if driver[0] == "cell":
            master, pins = self.design["cells"][driver[1]]
            cell = self.cells[master]
            if cell["ff"] or driver[1] in self.free_ties:
                return []
            return [pins[pin] for pin in cell["inputs"] if pin in pins]
        return []

    def build(self, net):
        graph = self.graph
        if re.fullmatch(r"1'b[01]", net):
            return int(net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            fail(f"{self.label}: net {net} has no driver")
        if driver[0] == "port":
            return 0 if net == self.scan_enable else graph.leaf(f"port:{net}")
        if driver[0] == "assign":
            return self.literal(driver[1])
        if driver[0] == "macro":
            return graph.leaf(f"macro:{driver[1]}/{driver[2]}")
        name, pin = driver[1], driver[2]
        master, pins = self.design["cells"][name]
        cell = self.cells[master]
        if name in self.free_ties:
            return graph.leaf(f"tie:{name}")
        if cell["ff"]:
            state = graph.leaf(f"reg:{register_key(name)}")
            function = cell["outputs"][pin]
            if function == cell["ff"]["state"]:
                return state ^ 1 if cell["ff"]["state"].endswith("N") else state
            fail(f"{self.label}: cannot read the output {pin} of {master}")
        function = cell["outputs"][pin]
        if function is None:
            fail(f"{self.label}: {master} has no function on {pin}")
        values = {}
        for input_pin in cell["inputs"]:
            if input_pin not in pins:
                fail(f"{self.label}: input {input_pin} of {name} is unconnected")
            values[input_pin] = self.literal(pins[input_pin])
        return graph.evaluate(Expression(function).parse(), values)

    def clock_enable(self, net):
        """The enable with which a clock net reaches a register, and its root port."""
        enable = 1
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"{self.label}: clock net {net} has no driver")
            if driver[0] == "port":
                return enable, net
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                fail(f"{self.label}: clock net {net} comes from {driver[0]}")
            name = driver[1]
            master, pins = self.design["cells"][name]
            cell = self.cells[master]
            if cell["icg"]:
                enable = self.graph.conj(enable, self.graph.disj(self.literal(pins["ENA"]), self.literal(pins["SE"])))
                net = pins["CLK"]
                continue
            if len(cell["inputs"]) != 1:
                fail(f"{self.label}: clock net {net} comes from {master}")
            polarity = Expression(cell["outputs"][driver[2]]).parse()
            if polarity[0] == "not":
                fail(f"{self.label}: clock net {net} is inverted by {name}")
            net = pins[cell["inputs"][0]]
        fail(f"{self.label}: clock net {net} is too deep")

    def next_state(self, name):
        """A register's state after the edge: its D where its clock is enabled."""
        master, pins = self.registers[name]
        cell = self.cells[master]
        values = {}
        for pin in cell["inputs"]:
            if pin == cell["ff"]["clock"]:
                continue
            if pin not in pins:
                fail(f"{self.label}: input {pin} of {name} is unconnected")
            values[pin] = self.literal(pins[pin])
        data = self.graph.evaluate(Expression(cell["ff"]["next"]).parse(), values)
        if cell["ff"]["state"].endswith("N"):
            data ^= 1
        enable, root = self.clock_enable(pins[cell["ff"]["clock"]])
        state = self.graph.leaf(f"reg:{register_key(name)}")
        return self.graph.ite(enable, data, state), data, enable, root


def liberty_files(flow_home, corner="SS"):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(name for name in os.listdir(folder)
                           if name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2"))
            if not found:
                fail(f"no {group} {vt} {corner} Liberty in {folder}")
            paths.append(os.path.join(folder, found[0]))
    return paths


def read_slack(path):
    """Setup slack in ps of each base net, or None where no timed path passes it."""
    slack = {}
    try:
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                try:
                    # the layout database escapes brackets in names
                    slack[fields[0].replace("\\", "")] = None if fields[1] == "none" else float(fields[1])
                except ValueError:
                    fail(f"{path}:{number}: cannot read the slack '{fields[1]}'")
    except OSError as error:
        fail(f"cannot read the slack file: {error}")
    if not slack:
        fail(f"{path} holds no slack")
    return slack
