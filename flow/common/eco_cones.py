#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

sys.setrecursionlimit(100000)

PATTERN_BITS = 16384


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True
                    pin = None
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                    cell.sequential = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell.pins.setdefault(pin, match.group(1))
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell.functions[pin] = match.group(1)
    for cell in cells.values():
        cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output")}
        for pin in cell.outputs:
            if pin not in cell.functions and not cell.sequential and not cell.inputs:
                # The kit's tie cells give no function.
                cell.functions[pin] = "1" if cell.name.startswith("TIEHI") else "0"
    return cells


def parse_function(text):
    """A Liberty function as a tree of ("not", x), ("and" | "or" | "xor", [x, ...]),
    ("pin", name) and ("const", 0 | 1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(kind, terms):
        return (kind, terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return group("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return group("xor", terms)

    def conjunction():
        terms = [unary()]
        while peek() is not None and (peek() in ("*", "&") or re.match(r"[A-Za-z_(!01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return group("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def python_code(tree):
    """The function as Python code over a dict v of pin values, as words of bits."""
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(~" + python_code(tree[1]) + ")"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_code(term) for term in tree[1]) + ")"


def smt_term(tree, pins):
    """The function as an SMT-LIB term, with pins named by the dict pins."""
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not " + smt_term(tree[1], pins) + ")"
    return f"({kind} " + " ".join(smt_term(term, pins) for term in tree[1]) + ")"


# NETLIST
class Netlist:
    def __init__(self, path, cells, macro_pins):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(cells, macro_pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0] if " " in text or "\t" in text else text[1:]
        return re.sub(r"\s+", "", text)

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [part for part in re.split(r",(?![^\[]*\])", text.strip("{} \n")) if part.strip()]
            return [self.net_name(part) for part in parts]
        return [self.net_name(text)]

    def read(self, cells, macro_pins):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(self.path).read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = re.findall(r"(?:\\\S+\s|[^;])+;", body)
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                kind, _, high, low, names = match.groups()
                if kind in ("wire",):
                    continue
                if kind == "inout":
                    raise ValueError(f"{self.path}: inout ports are not handled")
                for name in [self.net_name(name) for name in names.split(",")]:
                    ports = [name] if high is None else [
                        f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if kind == "input" else self.outputs).extend(ports)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{self.path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"{self.path}: cannot read {statement[:80]!r}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in self.connections(connections):
                nets = self.bits(expression)
                if len(nets) == 1 and (master not in macro_pins or pin in macro_pins[master]):
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.insts[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(cell, master, pin, macro_pins)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("PORT", port))

    @staticmethod
    def direction(cell, master, pin, macro_pins):
        if master in macro_pins:
            return macro_pins[master].get(pin.split("[")[0])
        if cell is None:
            return None
        return cell.pins.get(pin)

    @staticmethod
    def connections(text):
        position = 0
        while True:
            match = re.compile(r"\.\s*(\\\S+|\w+)\s*\(").search(text, position)
            if not match:
                return
            depth, start = 1, match.end()
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                index += 1
            yield match.group(1).lstrip("\\"), text[start:index - 1]
            position = index


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def db_name(name):
    """The database escapes the brackets of an escaped Verilog name."""
    return name.replace("[", "\\[").replace("]", "\\]")


# CONES
class Design:
    def __init__(self, netlist, cells, macro_pins):
        self.netlist = netlist
        self.cells = cells
        self.macro_pins = macro_pins
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if master in macro_pins:
                self.macros[name] = master
            elif cell is not None and cell.clock_gate:
                self.clock_gates[name] = master
            elif cell is not None and cell.sequential:
                key = register_key(name)
                if key in self.registers:
                    raise ValueError(f"{netlist.path}: two registers named {key}")
                self.registers[key] = name

    def combinational(self, inst):
        if inst == "PORT":
            return False
        master = self.netlist.insts[inst][0]
        cell = self.cells.get(master)
        return cell is not None and not cell.sequential and master not in self.macro_pins and bool(cell.functions)

    def leaf(self, net):
        """Where a cone stops: a port, a register, a macro or a clock gate output."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        inst, pin = driver
        if inst == "PORT":
            return ("port", pin)
        if inst in self.macros:
            return ("macro", inst, pin)
        if inst in self.clock_gates:
            return ("clock", inst)
        return ("register", register_key(inst), pin)

    def cone(self, net, gates):
        """Gates behind a net up to its leaves; returns the leaves."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is not None and self.combinational(driver[0]):
                gates.add(driver[0])
                master, pins = self.netlist.insts[driver[0]]
                for pin in self.cells[master].inputs:
                    if pin in pins:
                        stack.append(pins[pin])
            else:
                leaves.add(self.leaf(current))
        return leaves

    def endpoints(self):
        """Every point whose fan-in is compared: register and clock gate inputs, macro
        inputs and output ports. Clock pins and the scan pins are left out."""
        points = {}
        for key, inst in self.registers.items():
            pins = self.netlist.insts[inst][1]
            points[("register", key, "D")] = pins["D"]
        for inst in self.clock_gates:
            pins = self.netlist.insts[inst][1]
            for pin in ("ENA", "SE"):
                points[("gate", inst, pin)] = pins[pin]
        for inst, master in self.macros.items():
            for pin, net in self.netlist.insts[inst][1].items():
                if self.macro_pins[master].get(pin.split("[")[0]) == "input" and pin != "clk":
                    points[("macro", inst, pin)] = net
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    def clock_source(self, inst):
        """The clock gate or port behind a register's clock pin, through the tree's buffers."""
        net = self.netlist.insts[inst][1].get("CLK")
        for _ in range(100):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return ("port", driver[1])
            if driver[0] in self.clock_gates:
                return ("gate", driver[0])
            master, pins = self.netlist.insts[driver[0]]
            inputs = self.cells[master].inputs
            if len(inputs) != 1:
                return ("cell", driver[0])
            net = pins[inputs[0]]
        return None


class Simulator:
    def __init__(self, design, leaf_values):
        self.design = design
        self.leaf_values = leaf_values
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.netlist.driver.get(current)
            if driver is None or not self.design.combinational(driver[0]):
                self.values[current] = self.leaf_values(self.design.leaf(current))
                stack.pop()
                continue
            master, pins = self.design.netlist.insts[driver[0]]
            cell = self.design.cells[master]
            missing = [pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, driver[1])
            if key not in self.compiled:
                self.compiled[key] = eval("lambda v, MASK: " + python_code(parse_function(cell.functions[driver[1]])))
            inputs = {pin: self.values[pins[pin]] for pin in cell.inputs if pin in pins}
            self.values[current] = self.compiled[key](inputs, MASK) & MASK
            stack.pop()
        return self.values[net]


class Formula:
    """Definitions of the nets of one netlist in SMT-LIB, over leaves shared by both."""
    def __init__(self, design, prefix, lines, leaves):
        self.design = design
        self.prefix = prefix
        self.lines = lines
        self.leaves = leaves
        self.names = {}

    def leaf(self, leaf):
        if leaf not in self.leaves:
            self.leaves[leaf] = f"|leaf {len(self.leaves)}|"
            self.lines.append(f"(declare-const {self.leaves[leaf]} Bool)")
        return self.leaves[leaf]

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            driver = self.design.netlist.driver.get(current)
            if driver is None or not self.design.combinational(driver[0]):
                self.names[current] = self.leaf(self.design.leaf(current))
                stack.pop()
                continue
            master, pins = self.design.netlist.insts[driver[0]]
            cell = self.design.cells[master]
            missing = [pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in self.names]
            if missing:
                stack.extend(missing)
                continue
            name = f"|{self.prefix} {len(self.names)}|"
            inputs = {pin: self.names[pins[pin]] for pin in cell.inputs if pin in pins}
            self.lines.append(f"(define-fun {name} () Bool "
                              f"{smt_term(parse_function(cell.functions[driver[1]]), inputs)})")
            self.names[current] = name
            stack.pop()
        return self.names[net]


def prove_in_parallel(pairs, old, new, timeout_ms, jobs):
    chunks = [pairs[start::jobs] for start in range(jobs)]
    with ThreadPoolExecutor(jobs) as pool:
        answers = list(pool.map(lambda chunk: prove_equal(chunk, old, new, timeout_ms) if chunk else [], chunks))
    proved = {}
    for chunk, chunk_answers in zip(chunks, answers):
        for pair, equal in zip(chunk, chunk_answers):
            proved[tuple(pair)] = equal
    return [proved[tuple(pair)] for pair in pairs]


def prove_equal(pairs, old, new, timeout_ms):
    """For each (point, old net, new net) or (point, old net, new net, inverted), whether
    a solver proves the new net equal to the old one, or to its complement."""
    lines = [f"(set-option :timeout {timeout_ms})"]
    leaves = {}
    old_formula = Formula(old, "old", lines, leaves)
    new_formula = Formula(new, "new", lines, leaves)
    for pair in pairs:
        left, right = old_formula.term(pair[1]), new_formula.term(pair[2])
        if len(pair) > 3 and pair[3]:
            right = f"(not {right})"
        lines.append(f"(push 1) (assert (not (= {left} {right}))) (check-sat) (pop 1)")
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {len(pairs)} points: "
                         f"{(result.stderr or result.stdout)[:200]}")
    return [answer == "unsat" for answer in answers]


MASK = (1 << PATTERN_BITS) - 1
# Chance of a 1 as a count of words ANDed (positive) or ORed (negative)
WEIGHTS = (1, 1, 2, -2, 3, -3, 5, -5)


def weighted_bits(generator, weight):
    bits = generator.getrandbits(PATTERN_BITS)
    for _ in range(abs(weight) - 1):
        if weight > 0:
            bits &= generator.getrandbits(PATTERN_BITS)
        else:
            bits |= generator.getrandbits(PATTERN_BITS)
    return bits


# CUT POINTS
def simulate_all(old, new, old_nets, new_nets, rounds, seed):
    """Each net's values under shared random leaves, as a key that is the same for a
    net and its complement, and whether the net was inverted to get that key."""
    generator = random.Random(seed)
    keys = {("old", net): [] for net in old_nets}
    keys.update({("new", net): [] for net in new_nets})
    flipped = {}
    for _ in range(rounds):
        leaf_values = {}

        def draw(leaf):
            if leaf not in leaf_values:
                leaf_values[leaf] = weighted_bits(generator, generator.choice(WEIGHTS))
            return leaf_values[leaf]

        simulators = {"old": Simulator(old, draw), "new": Simulator(new, draw)}
        for side, net in keys:
            value = simulators[side].value(net)
            flipped.setdefault((side, net), value & 1)
            keys[(side, net)].append(hash(value ^ MASK if flipped[(side, net)] else value))
    return {name: tuple(key) for name, key in keys.items()}, flipped


def find_cuts(old, new, endpoint_nets, args):
    """Nets of the new cones with a proved equal, or complement, in the routed netlist,
    as a dict of new net to (old net, inverted)."""
    cone_nets = set()
    for net in endpoint_nets:
        gates = set()
        new.cone(net, gates)
        cone_nets |= {net for inst in gates for pin, net in new.netlist.insts[inst][1].items()
                      if pin in new.cells[new.netlist.insts[inst][0]].outputs}
    # Port nets change with their endpoints, and clock gate outputs are clocks.
    old_nets = [net for net, (inst, _) in old.netlist.driver.items()
                if inst != "PORT" and inst not in old.clock_gates
                and not any(load[0] == "PORT" for load in old.netlist.loads.get(net, []))]
    keys, flipped = simulate_all(old, new, old_nets, sorted(cone_nets), args.rounds, args.seed + 1)

    def preference(net):
        master = old.netlist.insts[old.netlist.driver[net][0]][0]
        return (master.startswith(("BUF", "HB")), net)

    index = defaultdict(list)
    for net in old_nets:
        index[keys[("old", net)]].append(net)
    constant = tuple(hash(0) for _ in range(args.rounds))
    pairs = []
    for net in sorted(cone_nets):
        key = keys[("new", net)]
        candidates = index.get(key, [])
        if key == constant:
            candidates = [candidate for candidate in candidates
                          if not old.cells[old.netlist.insts[old.netlist.driver[candidate][0]][0]].inputs]
        inverted = flipped[("new", net)]
        ordered = sorted(candidates, key=lambda candidate: (flipped[("old", candidate)] != inverted,
                                                            *preference(candidate)))
        for candidate in ordered[:args.candidates]:
            pairs.append((net, candidate, net, flipped[("old", candidate)] != inverted))
    cuts = {}
    for pair, equal in zip(pairs, prove_in_parallel(pairs, old, new, args.timeout_ms, args.jobs)):
        if equal and pair[0] not in cuts:
            cuts[pair[0]] = (pair[1], pair[3])
    print(f"eco_cones: {len(cone_nets)} nets in the new cones, {len(pairs)} candidate pairs, "
          f"{len(cuts)} nets proved equal to a routed net")
    signatures = {net: (keys[("new", net)], flipped[("new", net)]) for net in cone_nets}
    return cuts, signatures


def prove_patches(patches, old, new, timeout_ms):
    """For each (old net, new net, select, inverted, other), whether the new net is proved
    to be other where the select is active and the old net elsewhere."""
    lines = [f"(set-option :timeout {timeout_ms})"]
    leaves = {}
    old_formula = Formula(old, "old", lines, leaves)
    new_formula = Formula(new, "new", lines, leaves)
    for old_net, new_net, select, inverted, other in patches:
        active = new_formula.term(select)
        if inverted:
            active = f"(not {active})"
        value = {"1'b0": "false", "1'b1": "true"}.get(other) or new_formula.term(other)
        patched = f"(ite {active} {value} {old_formula.term(old_net)})"
        lines.append(f"(push 1) (assert (not (= {new_formula.term(new_net)} {patched}))) (check-sat) (pop 1)")
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(patches):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {len(patches)} patches")
    return [answer == "unsat" for answer in answers]


def find_patches(old, new, points, old_points, new_points, args):
    """Changed endpoints whose new value is the old one except where a select of the new
    cone is active, there taking another net of the new cone: the old cone then stays
    and only a multiplexer is added in front of the endpoint."""
    # The values of all rounds are joined into one word of bits.
    generator = random.Random(args.seed + 2)
    simulators = []
    for _ in range(args.rounds):
        leaf_values = {}

        def draw(leaf, leaf_values=leaf_values):
            if leaf not in leaf_values:
                leaf_values[leaf] = weighted_bits(generator, generator.choice(WEIGHTS))
            return leaf_values[leaf]

        simulators.append((Simulator(old, draw), Simulator(new, draw)))
    full = (1 << (PATTERN_BITS * args.rounds)) - 1

    def value(side, net):
        word = 0
        for number, pair in enumerate(simulators):
            word |= pair[side].value(net) << (number * PATTERN_BITS)
        return word

    found = []
    for point in points:
        old_net, new_net = old_points[point], new_points[point]
        driver = old.netlist.driver.get(old_net)
        if point[0] == "port" or driver is None or driver[0] == "PORT":
            continue
        new_value = value(1, new_net)
        difference = new_value ^ value(0, old_net)
        if not difference:
            continue
        gates = set()
        new.cone(new_net, gates)
        nets = sorted({net for inst in gates for net in new.netlist.insts[inst][1].values()} - {new_net})
        values = {net: value(1, net) for net in nets}
        selects = []
        for net, word in values.items():
            for inverted, active in ((0, word), (1, word ^ full)):
                if not difference & ~active & full:
                    selects.append((bin(active).count("1"), net, inverted, active))
        # A constant in place of another net makes the multiplexer a mask.
        values["1'b0"], values["1'b1"] = 0, full
        # A narrow select can miss a rare difference, so several are tried, narrowest first.
        tried = 0
        for _, select, inverted, active in sorted(selects):
            others = [net for net, word in values.items() if net != select and not (word ^ new_value) & active]
            constants = [net for net in others if net.startswith("1'b")]
            for other in (constants or others)[:2]:
                found.append((point, (old_net, new_net, select, inverted, other)))
                tried += 1
            if tried >= args.patch_tries:
                break
    chunks = [found[start::args.jobs] for start in range(args.jobs)]
    with ThreadPoolExecutor(args.jobs) as pool:
        answers = list(pool.map(lambda chunk: prove_patches([patch for _, patch in chunk], old, new,
                                                            args.cut_timeout_ms) if chunk else [], chunks))
    proved = set()
    for chunk, chunk_answers in zip(chunks, answers):
        proved |= {id(entry) for entry, equal in zip(chunk, chunk_answers) if equal}
    patches = defaultdict(list)
    for entry in found:
        if id(entry) in proved:
            patches[entry[0]].append(entry[1])
    return patches


def cut_cone(new, net, cuts, gates):
    """Gates behind a net up to its leaves or the nearest cut points."""
    stack = [net]
    seen = set()
    used = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = new.netlist.driver.get(current)
        if driver is None or not new.combinational(driver[0]):
            continue
        if current in cuts:
            used.add(current)
            continue
        gates.add(driver[0])
        master, pins = new.netlist.insts[driver[0]]
        for pin in new.cells[master].inputs:
            if pin in pins:
                stack.append(pins[pin])
    return used


# DATABASE REFERENCES
def tcl(text):
    if re.search(r"[\s{}\"]", text):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def macro_directions(paths):
    pins = {}
    for path in paths:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
                pins[master] = {}
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and master:
                pin = match.group(1).split("[")[0]
            match = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if match and master:
                pins[master][pin] = match.group(1).lower()
    return pins


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of a resynthesized netlist that differ from a routed one")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--edits", help="Tcl file of edits to write")
    parser.add_argument("--report", help="list of the changed endpoints")
    parser.add_argument("--check", action="store_true",
                        help="fails unless every endpoint of the new netlist is found unchanged")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--timeout-ms", type=int, default=20000, help="solver time for one endpoint")
    parser.add_argument("--whole-cones", action="store_true",
                        help="transplant every changed cone whole, without cut points")
    parser.add_argument("--candidates", type=int, default=3, help="routed nets tried for one new net")
    parser.add_argument("--cut-timeout-ms", type=int, default=5000, help="solver time for one cut point")
    parser.add_argument("--jobs", type=int, default=4, help="solver processes")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a complemented cut point")
    parser.add_argument("--patch-tries", type=int, default=8, help="multiplexers tried for one endpoint")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R", help="cell that masks a patched endpoint")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R", help="cell that sets a patched endpoint")
    parser.add_argument("--multiplexer", default="AO22x1_ASAP7_75t_R", help="AND-OR cell in front of a patched endpoint")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    macro_pins = macro_directions(args.macro_lef)
    old = Design(Netlist(args.old, cells, macro_pins), cells, macro_pins)
    new = Design(Netlist(args.new, cells, macro_pins), cells, macro_pins)

    unknown = sorted({master for master, _ in new.netlist.insts.values()
                      if master not in cells and master not in macro_pins})
    if unknown:
        raise SystemExit(f"eco_cones: cells without a view in the new netlist: {unknown[:5]}")
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise SystemExit(f"eco_cones: {len(removed)} registers are gone from the new netlist, "
                         f"which the edits do not handle: {removed[:5]}")
    added = sorted(set(new.registers) - set(old.registers))

    # A register that changes its clock gate would need its clock pin moved too.
    moved_clocks = []
    for key in set(new.registers) & set(old.registers):
        if old.clock_source(old.registers[key]) != new.clock_source(new.registers[key]):
            moved_clocks.append(key)
    if moved_clocks:
        raise SystemExit(f"eco_cones: {len(moved_clocks)} registers change their clock: {sorted(moved_clocks)[:5]}")

    # CHANGED ENDPOINTS
    # An endpoint has changed where its cone reads other leaves, or where its value
    # differs in any of the random patterns given to the leaves of both netlists. Each
    # round draws every leaf's bits with a weight of its own, so that conditions on many
    # leaves come true too.
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(old_points) - set(new_points), key=str)
    if missing:
        raise SystemExit(f"eco_cones: endpoints gone from the new netlist: {missing[:5]}")
    changed = {}
    for point in sorted(new_points, key=str):
        if point not in old_points:
            changed[point] = "new"
        elif any(leaf[0] == "register" and leaf[1] in added for leaf in new.cone(new_points[point], set())):
            changed[point] = "leaves"

    generator = random.Random(args.seed)
    for _ in range(args.rounds):
        leaf_values = {}

        def draw(leaf):
            if leaf not in leaf_values:
                leaf_values[leaf] = weighted_bits(generator, generator.choice(WEIGHTS))
            return leaf_values[leaf]

        old_simulator = Simulator(old, draw)
        new_simulator = Simulator(new, draw)
        for point in sorted(new_points, key=str):
            if point not in changed and old_simulator.value(old_points[point]) != new_simulator.value(new_points[point]):
                changed[point] = "function"

    # A difference that the patterns miss can hide behind a rare condition, so what
    # they leave is proved equal by the solver, and is changed where it is not.
    pairs = [(point, old_points[point], new_points[point]) for point in sorted(new_points, key=str)
             if point not in changed]
    for (point, _, _), equal in zip(pairs, prove_in_parallel(pairs, old, new, args.timeout_ms, args.jobs)):
        if not equal:
            changed[point] = "proof"
    changed = [(point, changed[point]) for point in sorted(changed, key=str)]

    if args.check:
        if changed:
            shown = ", ".join(" ".join(point[1:]) for point, _ in changed[:3])
            print(f"FAIL eco_cones: {len(changed)} of {len(new_points)} endpoints differ from the new netlist: {shown}")
            sys.exit(1)
        print(f"PASS eco_cones: {len(new_points)} endpoints as in the new netlist")
        return
    if not args.edits or not args.report:
        parser.error("--edits and --report are needed unless --check is given")

    # CONES OF THE CHANGED ENDPOINTS
    # A cone stops at the nets nearest its endpoint that the routed netlist already
    # carries, so that only logic without an equal there is added.
    cuts, signatures = {}, {}
    if not args.whole_cones:
        cuts, signatures = find_cuts(old, new, [new_points[point] for point, _ in changed], args)
    # BUFFER TREES
    # Endpoints that share a new net and the old buffer tree in front of them are joined
    # at the tree's root, so that the tree stays with its wires and the repairs that made it.
    # Repair builds these trees of buffers and of pairs of inverters.
    def repeater(inst):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        cell = old.cells.get(old.netlist.insts[inst][0])
        if cell is None or cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = re.sub(r"\s", "", cell.functions.get(cell.outputs[0], ""))
        return {cell.inputs[0]: 0, f"!{cell.inputs[0]}": 1, f"({cell.inputs[0]})'": 1}.get(function)

    def is_buffer(inst):
        return repeater(inst) is not None

    def output_net(inst):
        master, pins = old.netlist.insts[inst]
        return pins[old.cells[master].outputs[0]]

    def sinks(net):
        found = set()
        for inst, pin in old.netlist.loads.get(net, []):
            if inst != "PORT" and is_buffer(inst):
                found |= sinks(output_net(inst))
            else:
                found.add((inst, pin))
        return found

    def sink_of(point):
        if point[0] == "register":
            return (old.registers[point[1]], "D")
        return (point[1], point[2])

    # Synthesis may give equal endpoints nets of their own, so endpoints are classed by
    # their values, and a net joins the first of its class only where that is proved.
    classes = defaultdict(list)
    for point, _ in changed:
        net = new_points[point]
        if point[0] != "port" and point[1] not in added and net not in classes[signatures.get(net, net)]:
            classes[signatures.get(net, net)].append(net)
    pairs = [(None, members[0], net) for members in classes.values() for net in members[1:]]
    class_of = {members[0]: members[0] for members in classes.values()}
    for (_, first, net), equal in zip(pairs, prove_in_parallel(pairs, new, new, args.cut_timeout_ms, args.jobs)):
        class_of[net] = first if equal else net
    by_new_net = defaultdict(set)
    for point, _ in changed:
        if point[0] != "port" and point[1] not in added:
            by_new_net[class_of[new_points[point]]].add(sink_of(point))
    root_of = {}
    root_parity = {}
    for point, _ in changed:
        if point[0] == "port" or point[1] in added:
            continue
        net = root = old_points[point]
        parity = 0
        while True:
            driver = old.netlist.driver.get(net)
            if driver is None or driver[0] == "PORT" or not is_buffer(driver[0]):
                break
            master, pins = old.netlist.insts[driver[0]]
            above = pins[old.cells[master].inputs[0]]
            if not sinks(above) <= by_new_net[class_of[new_points[point]]]:
                break
            net = above
            parity ^= repeater(driver[0])
        root_of[point] = net
        root_parity[point] = parity
    group_leader = {}
    for point, _ in changed:
        if point in root_of and root_of[point] != old_points[point]:
            group_leader.setdefault(root_of[point], point)
    followers = {point for point in root_of if group_leader.get(root_of[point], point) != point}

    # Nets inside a joined tree are driven from the new logic once it is joined, so a cut
    # point there takes the tree's root, which carries the same old value upstream.
    inside = {}

    def mark(net, root, parity):
        for inst, _ in old.netlist.loads.get(net, []):
            if inst != "PORT" and is_buffer(inst):
                below = output_net(inst)
                inside[below] = (root, parity ^ repeater(inst))
                mark(below, root, parity ^ repeater(inst))

    for root in group_leader:
        mark(root, root, 0)
    for net, (routed, inverted) in list(cuts.items()):
        if routed in inside:
            cuts[net] = (inside[routed][0], inverted ^ inside[routed][1])

    # Each endpoint starts from its cut cone and takes a multiplexer where that adds no
    # cells to the whole, counting the gates that cones share once. A tie goes to the
    # multiplexer, which keeps the old cone.
    options = {}
    if not args.whole_cones:
        options = find_patches(old, new, [point for point, _ in changed if point[1] not in added],
                               old_points, new_points, args)

    def cone_gates(nets):
        found = set()
        for net in nets:
            if not net.startswith("1'b"):
                cut_cone(new, net, cuts, found)
        return found

    chosen = {point: cone_gates([new_points[point]]) for point, _ in changed}
    count = defaultdict(int)
    for cone in chosen.values():
        for gate in cone:
            count[gate] += 1
    patches = {}
    complements = set()
    for point, _ in changed:
        if point in followers or root_parity.get(point):
            continue
        for patch in options.get(point, []):
            _, _, select, inverted, other = patch
            cone = cone_gates([select, other])
            current = chosen[point]
            freed = sum(1 for gate in current - cone if count[gate] == 1)
            taken = sum(1 for gate in cone - current if count[gate] == 0)
            complement = not (other == "1'b1" and not inverted) and not (other == "1'b0" and inverted)
            if taken + 1 + (complement and select not in complements) - freed <= 0:
                for gate in current:
                    count[gate] -= 1
                for gate in cone:
                    count[gate] += 1
                chosen[point] = cone
                patches[point] = patch
                if complement:
                    complements.add(select)
                break

    gates = set()
    used = set()
    own_gates = {}
    for point, _ in changed:
        before = len(gates)
        if point in patches:
            _, _, select, _, other = patches[point]
            for net in select, other:
                if not net.startswith("1'b"):
                    used |= cut_cone(new, net, cuts, gates)
        else:
            used |= cut_cone(new, new_points[point], cuts, gates)
        own_gates[point] = len(gates) - before
    leaves = set()
    for point, _ in changed:
        leaves |= new.cone(new_points[point], set())
    for leaf in leaves:
        if leaf[0] in ("undriven", "clock"):
            raise SystemExit(f"eco_cones: a changed cone reaches {leaf}")

    # Input ports meet a buffer in the database, and the new logic takes its output.
    def port_buffer(port, direction):
        candidates = old.netlist.loads.get(port, []) if direction == "input" else \
            [old.netlist.driver[port]] if port in old.netlist.driver else []
        for inst, pin in candidates:
            if inst == "PORT":
                continue
            master, pins = old.netlist.insts[inst]
            if master.startswith("BUF") and len(candidates) == 1:
                return inst, ("Y" if direction == "input" else "A")
        return None

    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names) + 1}"
        return net_names[net]

    inverters = {}

    def routed_net(net):
        inst, pin = old.netlist.driver[net]
        if inst == "PORT":
            return f"port {tcl(pin)}"
        return f"pin {tcl(db_name(inst))} {tcl(pin)}"

    def reference(net):
        """The database net that carries a net of the new netlist."""
        if net in used:
            routed, inverted = cuts[net]
            if not inverted:
                return routed_net(routed)
            if routed not in inverters:
                inverters[routed] = f"eco_inverted_{len(inverters) + 1}"
            return f"net {inverters[routed]}"
        driver = new.netlist.driver.get(net)
        if driver is not None and (driver[0] in gates or register_key(driver[0]) in added):
            return f"net {new_net(net)}"
        leaf = new.leaf(net)
        if leaf[0] == "port":
            buffer = port_buffer(leaf[1], "input")
            if buffer:
                return f"pin {tcl(db_name(buffer[0]))} {buffer[1]}"
            return f"port {tcl(leaf[1])}"
        if leaf[0] == "macro":
            return f"pin {tcl(db_name(leaf[1]))} {tcl(leaf[2])}"
        if leaf[0] == "register":
            return f"pin {tcl(db_name(old.registers[leaf[1]]))} {leaf[2]}"
        raise SystemExit(f"eco_cones: no database net for {leaf}")

    lines = []
    lines.append("# NEW REGISTERS")
    for key in added:
        inst = new.registers[key]
        master, pins = new.netlist.insts[inst]
        source = new.clock_source(inst)
        group = "clk_core" if source == ("port", "clk_core") else db_name(source[1])
        lines.append(f"eco_register {tcl(db_name(inst))} {master} {tcl(group)} "
                     f"{{D {{{reference(pins['D'])}}} QN {{net {new_net(pins['QN'])}}}}}")

    lines.append("")
    lines.append("# NEW GATES")
    for number, inst in enumerate(sorted(gates), start=1):
        master, pins = new.netlist.insts[inst]
        cell = cells[master]
        connections = []
        for pin in cell.inputs:
            connections.append(f"{pin} {{{reference(pins[pin])}}}")
        for pin in cell.outputs:
            if pin in pins:
                connections.append(f"{pin} {{net {new_net(pins[pin])}}}")
        lines.append(f"eco_cell eco_cell_{number} {master} {{{' '.join(connections)}}}")

    # A patched endpoint takes a multiplexer of its old net and another net of the new
    # cone, built from an AND-OR gate and the complement of the select.
    lines.append("")
    lines.append("# MULTIPLEXERS")
    select_complements = {}
    endpoint_nets = {}

    def complement(select):
        if select not in select_complements:
            select_complements[select] = f"eco_select_{len(select_complements) + 1}"
            lines.append(f"eco_cell eco_select_inverter_{len(select_complements)} {args.inverter} "
                         f"{{A {{{reference(select)}}} Y {{net {select_complements[select]}}}}}")
        return f"net {select_complements[select]}"

    for number, (point, (old_net, _, select, inverted, other)) in enumerate(sorted(patches.items(), key=str), start=1):
        old_net = root_of[point]
        endpoint_nets[point] = f"net eco_patched_{number}"
        name = f"eco_multiplexer_{number}"
        output = f"Y {{{endpoint_nets[point]}}}"
        if other == "1'b1":
            active = complement(select) if inverted else reference(select)
            lines.append(f"eco_cell {name} {args.or_gate} {{A {{{active}}} B {{{routed_net(old_net)}}} {output}}}")
        elif other == "1'b0":
            idle = reference(select) if inverted else complement(select)
            lines.append(f"eco_cell {name} {args.and_gate} {{A {{{idle}}} B {{{routed_net(old_net)}}} {output}}}")
        else:
            active = complement(select) if inverted else reference(select)
            idle = reference(select) if inverted else complement(select)
            lines.append(f"eco_cell {name} {args.multiplexer} {{A1 {{{active}}} A2 {{{reference(other)}}} "
                         f"B1 {{{idle}}} B2 {{{routed_net(old_net)}}} {output}}}")

    lines.append("")
    lines.append("# CHANGED ENDPOINTS")
    rewired = 0
    roots_inverted = 0
    for point, _ in changed:
        kind = point[0]
        net = new_points[point]
        if point in followers or net in used and cuts[net] == (root_of.get(point), 0) and point not in patches:
            continue
        rewired += 1
        if point in root_of and root_of[point] != old_points[point]:
            # A tree that starts with an inverter takes the new value's complement.
            source = endpoint_nets.get(point) or reference(net)
            if root_parity[point]:
                roots_inverted += 1
                lines.append(f"eco_cell eco_root_inverter_{roots_inverted} {args.inverter} "
                             f"{{A {{{source}}} Y {{net eco_root_inverted_{roots_inverted}}}}}")
                source = f"net eco_root_inverted_{roots_inverted}"
            for inst, pin in sorted(old.netlist.loads[root_of[point]]):
                lines.append(f"eco_connect {{pin {tcl(db_name(inst))} {tcl(pin)}}} {{{source}}}")
            continue
        if kind == "register":
            if point[1] in added:
                continue
            target = f"pin {tcl(db_name(old.registers[point[1]]))} D"
        elif kind in ("gate", "macro"):
            target = f"pin {tcl(db_name(point[1]))} {tcl(point[2])}"
        else:
            buffer = port_buffer(point[1], "output")
            target = f"pin {tcl(db_name(buffer[0]))} {buffer[1]}" if buffer else f"port {tcl(point[1])}"
        lines.append(f"eco_connect {{{target}}} {{{endpoint_nets.get(point) or reference(net)}}}")

    lines.append("")
    lines.append("# COMPLEMENTS OF ROUTED NETS")
    for number, (routed, name) in enumerate(sorted(inverters.items(), key=lambda item: item[1]), start=1):
        lines.append(f"eco_cell eco_inverter_{number} {args.inverter} {{A {{{routed_net(routed)}}} Y {{net {name}}}}}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    kinds = defaultdict(int)
    for point, reason in changed:
        kinds[(point[0], reason)] += 1
    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared {len(new_points)}\n")
        handle.write(f"endpoints changed {len(changed)}\n")
        for (kind, reason), count in sorted(kinds.items()):
            handle.write(f"  {kind} {reason} {count}\n")
        handle.write(f"registers added {len(added)}\n")
        handle.write(f"endpoints rewired {rewired}, {len(followers)} more through the buffer trees in front of them\n")
        handle.write(f"gates added {len(gates)}\n")
        handle.write(f"inverters added {len(inverters)}\n")
        handle.write(f"endpoints patched by a multiplexer {len(patches)} ({len(select_complements)} selects)\n")
        handle.write(f"cut points {len(used)} ({sum(1 for net in used if cuts[net][1])} complemented)\n")
        handle.write(f"nets added {len(net_names) + len(inverters)}\n")
        handle.write("\n")
        handle.write("\nreason\tgates\tpatch\tendpoint\n")
        for point, reason in changed:
            handle.write(f"{reason}\t{own_gates[point]}\t{'mux' if point in patches else '-'}\t{' '.join(point[1:])}\n")
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints changed, {rewired} rewired, "
          f"{len(added)} registers, {len(gates)} gates and {len(inverters)} inverters added, {len(used)} cut points, {len(patches)} multiplexers")


if __name__ == "__main__":
    main()
