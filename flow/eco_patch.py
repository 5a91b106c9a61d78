#!/usr/bin/env python3
"""Works out a functional ECO on the routed layout from the base and the ECO synthesis.

The ECO stage now uses flow/eco_rectify.py, which imports this module's netlist reader, AIG,
Liberty functions and SAT sweeping. Run alone, this script still writes the cone-copy patch of
eco-01 and eco-02 (runs/eco-02.rst), which nothing in the build reads.

    eco_patch.py BASE_SYNTH.v ECO_SYNTH.v --final FINAL.v --def FINAL.def --out DIR [--spare-reach UM]

The three netlists are read into one AIG whose inputs are the outputs of registers, clock
gates and macros, and the ports, by name. A register, clock gate or macro whose inputs are
new or differ between the two synthesized netlists is a changed one; SAT sweeping in ABC
proves the others equal. The new logic comes from the ECO netlist. Where an existing net of
the final netlist equals an ECO net while the new registers rest, its loads take the ECO net
instead and the existing logic behind it stays; below that cut, the ECO cones are copied
down to the nets that the final netlist already carries, found by simulation and proved by
SAT sweeping. The patched netlist is then proved equal to the ECO netlist at every input the
patch reaches, and a substitution that fails the proof is barred and the cut worked out again.

DIR gets eco_patch.tcl (the edits, as lists that flow/eco.tcl applies), eco_registers.txt,
eco_cells.txt (each cell added, removed or used as a spare, and each net that takes a new
driver) and the AIGs of the proofs.
"""

import argparse
import gzip
import math
import pathlib
import random
import re
import subprocess
import sys
from collections import defaultdict

FAMILY = re.compile(r"^(.*?)(?:x\d+(?:p\d+)?|xp\d+)f?_ASAP7_75t_(?:L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)$")
NAME = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)")
REWIRED_PINS = re.compile(r"^(D|ENA|addr_in\[\d+\]|wd_in\[\d+\]|ce_in|we_in)$")

SIMULATION_BITS = 2048
SUPPORT_BITS = 512
CANDIDATES = 3
SEARCH_DEPTH = 8
SEARCH_WIDTH = 400
PROOF_ROUNDS = 8
INVERTER = "INVx1_ASAP7_75t_R"
DIRECTIONS = {}

# Spares that the placement stage left in the ECO strip, by the function they can take.
SPARE = re.compile(r"^spare_(invx2|nand2x1|nor2x1|aoi21x1|aoi22x1)_\d+$")
SPARE_FAMILY = {"invx2": "INV", "nand2x1": "NAND2", "nor2x1": "NOR2", "aoi21x1": "AOI21", "aoi22x1": "AOI22"}


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def settings():
    names = ("cell_lefs", "macro_lefs", "slow_libs")
    script = "source flow/settings.tcl\n" + "".join(f"puts [concat {name} ${name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {line.split()[0]: line.split()[1:] for line in text.splitlines() if line.strip()}


def pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


# LIBERTY FUNCTIONS
def cell_functions(lib_files, wanted):
    """Output pin functions of the wanted cells, as parsed expressions."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = parse_expression(match.group(1))
    return functions


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|'01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse function: {text}")
    return node


# AIG
class Aig:
    """And-inverter graph with structural hashing. Literal 2v+c; 0 and 1 are the constants."""

    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.input_names = []
        self.table = {}

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            literal = 2 * len(self.fanins)
            self.fanins.append(None)
            self.inputs[name] = literal
            self.input_names.append(name)
        return literal

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        literal = self.table.get((a, b))
        if literal is None:
            literal = 2 * len(self.fanins)
            self.fanins.append((a, b))
            self.table[(a, b)] = literal
        return literal

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def evaluate(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.evaluate(node[1], pins) ^ 1
        values = [self.evaluate(term, pins) for term in node[1]]
        result = values[0]
        for value in values[1:]:
            result = {"and": self.conj, "or": self.disj, "xor": self.xor}[kind](result, value)
        return result

    def simulate(self, bits, seed, held=None):
        """Random values and a support filter for every variable. Held inputs, by name, stay 0 or 1."""
        generator = random.Random(seed)
        mask = (1 << bits) - 1
        values = [0] * len(self.fanins)
        support = [0] * len(self.fanins)
        names = {literal >> 1: name for name, literal in self.inputs.items()}
        # In half the patterns every bus bit takes the value of its index, so that buses
        # compared for equality or overlap match now and then.
        aligned = generator.getrandbits(bits)
        by_index = [generator.getrandbits(bits) for _ in range(512)]
        for variable, fanin in enumerate(self.fanins):
            if variable == 0:
                continue
            if fanin is None:
                values[variable] = generator.getrandbits(bits)
                support[variable] = sum(1 << generator.randrange(SUPPORT_BITS) for _ in range(3))
                index = re.search(r"\[(\d+)\](?:/\w+)?$", names[variable])
                if index and int(index.group(1)) < len(by_index):
                    values[variable] = (values[variable] & ~aligned & mask) | (by_index[int(index.group(1))] & aligned)
                if held and names[variable] in held:
                    values[variable] = mask if held[names[variable]] else 0
                continue
            a, b = fanin
            value_a = values[a >> 1] ^ (mask if a & 1 else 0)
            value_b = values[b >> 1] ^ (mask if b & 1 else 0)
            values[variable] = value_a & value_b
            support[variable] = support[a >> 1] | support[b >> 1]
        return values, support, mask

    def write(self, path, outputs):
        """Binary AIGER of the cones of the outputs, inputs first."""
        needed = bytearray(len(self.fanins))
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable == 0 or needed[variable]:
                continue
            needed[variable] = 1
            fanin = self.fanins[variable]
            if fanin:
                stack.extend((fanin[0] >> 1, fanin[1] >> 1))
        order = {0: 0}
        inputs = [v for v in range(1, len(self.fanins)) if needed[v] and self.fanins[v] is None]
        gates = [v for v in range(1, len(self.fanins)) if needed[v] and self.fanins[v] is not None]
        for variable in inputs + gates:
            order[variable] = len(order)

        def mapped(literal):
            return 2 * order[literal >> 1] + (literal & 1)

        body = bytearray()
        for variable in gates:
            lhs = 2 * order[variable]
            a, b = sorted((mapped(self.fanins[variable][0]), mapped(self.fanins[variable][1])), reverse=True)
            for delta in (lhs - a, a - b):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        header = f"aig {len(order) - 1} {len(inputs)} 0 {len(outputs)} {len(gates)}\n"
        text = header + "".join(f"{mapped(literal)}\n" for literal in outputs)
        pathlib.Path(path).write_bytes(text.encode() + bytes(body))


def proved_outputs(aig, outputs, folder, name):
    """Indexes of the outputs that SAT sweeping proves constant 0."""
    if not outputs:
        return set()
    source = folder / f"{name}.aig"
    result = folder / f"{name}_swept.aig"
    aig.write(source, outputs)
    log = folder / f"{name}.log"
    command = ["yosys-abc", "-c", f"&r {source.name}; &fraig; &w {result.name}"]
    run = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not result.is_file():
        raise RuntimeError(f"ABC failed on {source}; see {log}")
    lines = result.read_bytes().split(b"\n")
    header = lines[0].split()
    if header[0] != b"aig" or int(header[4]) != len(outputs) or int(header[3]) != 0:
        raise RuntimeError(f"{result}: unexpected header {lines[0]!r}")
    literals = [int(line) for line in lines[1:1 + len(outputs)]]
    return {index for index, literal in enumerate(literals) if literal == 0}


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.order = []
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for statement in self._statements(text):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                rest = head[1]
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = (bus.group(3) if bus else rest).replace(",", " ").split()
                for name in names:
                    bits = [name]
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                        widths[name] = bits
                    if keyword == "input":
                        self.inputs.update(bits)
                    elif keyword == "output":
                        self.outputs.update(bits)
                continue
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
            self._instance(statement, directions, widths)
        for port in self.inputs:
            self.driver.setdefault(port, ("port", port))

    @staticmethod
    def _statements(text):
        # Escaped names end at white space and may hold ';'.
        start = index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                while index < length and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield text[start:index]
                start = index + 1
            index += 1
        rest = text[start:].strip()
        if rest and rest != "endmodule":
            raise ValueError("netlist ends inside a statement")

    def _instance(self, statement, directions, widths):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot parse: {statement.strip()[:120]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body, re.S):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [a or b for a, b in NAME.findall(expression[1:-1] + " ")]
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                continue
            found = NAME.findall(expression + " ")
            if len(found) != 1:
                raise ValueError(f"{self.path}: {name}.{pin}: cannot parse {expression}")
            net = found[0][0] or found[0][1]
            if net in widths:
                for position, bit in enumerate(reversed(widths[net])):
                    pins[f"{pin}[{position}]"] = bit
            else:
                pins[pin] = net
        known = directions.get(master)
        if known is None:
            raise ValueError(f"{self.path}: no LEF view of {master}")
        self.insts[name] = (master, pins)
        self.order.append(name)
        for pin, net in pins.items():
            direction = known.get(pin)
            if direction is None:
                raise ValueError(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.driver:
                    raise ValueError(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))

    def kind(self, name):
        """register, gate (clock gate), macro, tie, physical or logic."""
        master, pins = self.insts[name]
        if SEQUENTIAL.match(master):
            return "register"
        if family(master) == "ICG":
            return "gate"
        if family(master) in ("TIELO", "TIEHI"):
            return "tie"
        if not FAMILY.match(master):
            return "macro"
        if not pins:
            return "physical"
        return "logic"

    def endpoint_key(self, name):
        kind = self.kind(name)
        if kind == "register":
            return name.split("$")[0]
        if kind in ("gate", "macro"):
            return name
        return None

    def endpoints(self):
        found = {}
        for name in self.insts:
            key = self.endpoint_key(name)
            if key is not None:
                found[key] = name
        return found


class Logic:
    """One netlist's nets as literals of the shared AIG."""

    def __init__(self, netlist, aig, functions, directions):
        self.netlist = netlist
        self.aig = aig
        self.literal = {}
        self.functions = functions
        self.directions = directions
        for net in list(netlist.driver) + list(netlist.loads):
            self.of(net)

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.aig.input(f"undriven:{self.netlist.path}:{net}")
        inst, pin = driver
        if inst == "port":
            return self.aig.input(f"port:{pin}")
        key = self.netlist.endpoint_key(inst)
        if key is not None:
            return self.aig.input(f"{key}/{pin}")
        kind = self.netlist.kind(inst)
        if kind == "tie":
            return 1 if family(self.netlist.insts[inst][0]) == "TIEHI" else 0
        return None

    def of(self, net):
        if net in self.literal:
            return self.literal[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            literal = self.leaf(current)
            if literal is not None:
                self.literal[current] = literal
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            inputs = {name: source for name, source in pins.items()
                      if self.directions[master].get(name) == "INPUT"}
            pending = [source for source in inputs.values() if source not in self.literal]
            if pending:
                if len(stack) > 4 * len(self.netlist.insts) + 10:
                    raise ValueError(f"{self.netlist.path}: combinational loop near {current}")
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no Liberty function for {master} pin {pin}")
            values = {name: self.literal[source] for name, source in inputs.items()}
            self.literal[current] = self.aig.evaluate(function, values)
            stack.pop()
        return self.literal[net]


# CHANGED REGISTERS
def changed_endpoints(base, eco, base_logic, eco_logic, folder):
    """Registers, clock gates and macros of the ECO whose inputs are new or differ from the base's."""
    base_points = base.endpoints()
    pairs = []
    changed = defaultdict(list)
    new = []
    for key, name in sorted(eco.endpoints().items()):
        old = base_points.get(key)
        if old is None:
            new.append((key, name))
            continue
        master, pins = eco.insts[name]
        old_pins = base.insts[old][1]
        for pin in sorted(pins):
            if DIRECTIONS[master].get(pin) != "INPUT":
                continue
            new_literal = eco_logic.of(pins[pin])
            old_literal = base_logic.of(old_pins[pin]) if pin in old_pins else None
            if old_literal is None:
                changed[key].append(pin)
            elif new_literal != old_literal:
                pairs.append((key, pin, eco_logic.aig.xor(new_literal, old_literal)))
    proved = proved_outputs(eco_logic.aig, [literal for _, _, literal in pairs], folder, "registers")
    for index, (key, pin, _) in enumerate(pairs):
        if index not in proved:
            changed[key].append(pin)
    removed = sorted(set(base_points) - set(eco.endpoints()))
    ports = sorted(port for port in eco.outputs if eco_logic.of(port) != base_logic.of(port))
    return changed, new, removed, ports


# PLACEMENT
def def_positions(path):
    """Origins in um of the placed components, by netlist name."""
    positions = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


# PATCH
def evaluate_bits(node, pins, mask):
    kind = node[0]
    if kind == "pin":
        return pins[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate_bits(node[1], pins, mask) ^ mask
    values = [evaluate_bits(term, pins, mask) for term in node[1]]
    result = values[0]
    for value in values[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


class Patch:
    def __init__(self, eco, final, eco_logic, final_logic, functions, folder):
        self.eco = eco
        self.final = final
        self.eco_logic = eco_logic
        self.final_logic = final_logic
        self.functions = functions
        self.folder = folder
        self.aig = eco_logic.aig
        self.final_points = final.endpoints()
        self.eco_points = eco.endpoints()
        self.values, self.support, self.mask = self.aig.simulate(SIMULATION_BITS, 1)
        quiet = {}
        for key, name in eco.endpoints().items():
            if key not in self.final_points:
                for pin in self.outputs(eco, name):
                    quiet[f"{key}/{pin}"] = pin == "QN"
        self.values0 = self.aig.simulate(SIMULATION_BITS, 1, quiet)[0]
        self.cells = {}          # new cell: [master, {pin: net}, origin]
        self.nets = []
        self.moves = []          # (final instance, pin, old net, new net)
        self.substitutions = []  # (final net, ECO net, inverted, pins that take it)
        self.index = None
        self.found_all = {}
        self.rounds = 0
        self.mapped = {}
        self.reused = defaultdict(int)
        self.count = 0
        self.taken = set(final.insts) | set(final.driver) | set(final.loads)

    def new_name(self, prefix):
        while True:
            self.count += 1
            name = f"eco_{prefix}_{self.count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def signature(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def key(self, literal):
        return self.signature(literal), self.support[literal >> 1]

    def inputs(self, netlist, inst):
        master, pins = netlist.insts[inst]
        return {pin: net for pin, net in pins.items() if DIRECTIONS[master].get(pin) == "INPUT"}

    def outputs(self, netlist, inst):
        master, pins = netlist.insts[inst]
        return {pin: net for pin, net in pins.items() if DIRECTIONS[master].get(pin) == "OUTPUT"}

    # EXISTING NETS
    def usable(self, net):
        """A final net that new logic may load: driven by logic, a register or a port's buffer."""
        driver = self.final.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        inst = driver[0]
        if self.final.kind(inst) not in ("logic", "register", "macro") or inst.startswith("spare_"):
            return False
        if any(self.final.kind(load) in ("register", "gate", "macro") and pin in ("CLK", "clk")
               for load, pin in self.final.loads.get(net, [])):
            return False
        return True

    def preference(self, net):
        """Nets straight from their logic first, then those behind buffers."""
        master = self.final.insts[self.final.driver[net][0]][0]
        return (1 if BUFFER.match(family(master)) else 0, net)

    def cone(self, roots):
        nets = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            driver = self.eco.driver.get(net)
            if driver is None or driver[0] == "port" or self.eco.kind(driver[0]) != "logic":
                continue
            stack.extend(self.inputs(self.eco, driver[0]).values())
        return nets

    def find_existing(self, cone_nets):
        """Final nets that the ECO nets are: equal by simulation and support, proved by SAT sweeping."""
        if self.index is None:
            usable = defaultdict(list)
            same = {}
            for net, literal in self.final_logic.literal.items():
                if literal in (0, 1) or not self.usable(net):
                    continue
                usable[self.key(literal)].append(net)
                if literal not in same or self.preference(net) < self.preference(same[literal]):
                    same[literal] = net
            for nets in usable.values():
                nets.sort(key=self.preference)
            self.index = (usable, same)
        usable, same = self.index
        found = self.found_all
        pairs = []
        for net in cone_nets:
            if net in found:
                continue
            literal = self.eco_logic.literal[net]
            if literal in same:
                found[net] = same[literal]
                continue
            for option in usable.get(self.key(literal), [])[:CANDIDATES]:
                pairs.append((net, option, self.aig.xor(literal, self.final_logic.literal[option])))
        self.rounds += 1
        proved = proved_outputs(self.aig, [literal for _, _, literal in pairs], self.folder, f"cones_{self.rounds}")
        for index, (net, option, _) in enumerate(pairs):
            if index in proved and net not in found:
                found[net] = option
        return len(pairs), len(proved)

    # RECTIFICATION
    # The patch starts as new cones on the changed register inputs. A new ECO net at the top of
    # such a cone then gives way to the new nets that feed it, each taking the loads of an
    # existing net that equals it while the new registers rest, as long as simulation shows
    # every register behind them still taking its ECO input. Only the cones below that cut
    # are new cells. The proof at the end judges the result.
    def rectify(self, changed, cone_nets, forbidden):
        self.found = dict(self.found_all)
        loads = {net: list(items) for net, items in self.final.loads.items()}
        signature = {}

        def current(net):
            if net not in signature:
                signature[net] = self.signature(self.final_logic.literal[net])
            return signature[net]

        def quiet_of(literal):
            return self.values0[literal >> 1] ^ (self.mask if literal & 1 else 0)

        target = {}
        for key, name in self.final_points.items():
            eco_name = self.eco_points.get(key)
            if eco_name is None:
                continue
            eco_pins = self.eco.insts[eco_name][1]
            for pin, net in self.inputs(self.final, name).items():
                if pin in eco_pins:
                    target[(name, pin)] = self.signature(self.eco_logic.literal[eco_pins[pin]])

        # Items: ECO net -> [existing net or None, pins that read it, inverted, net it stands for]
        items = {}
        for key, pins in sorted(changed.items()):
            inst = self.final_points[key]
            eco_pins = self.eco.insts[self.eco_points[key]][1]
            for pin in pins:
                eco_net = eco_pins[pin]
                old = self.final.insts[inst][1][pin]
                items.setdefault(eco_net, [None, [], False, old])[1].append((inst, pin))
                loads[old].remove((inst, pin))
        for eco_net, item in items.items():
            signature[f"eco:{eco_net}"] = self.signature(self.eco_logic.literal[eco_net])
            loads[f"eco:{eco_net}"] = list(item[1])
        taken = set()

        def trial(assign, restored, starts):
            """New signatures with each group of pins on its value and the restored pins back on
            their nets, or None if a register or a port then differs from the ECO netlist."""
            override = {}
            for pins, value in assign:
                for pin in pins:
                    override[pin] = value
            gates = []
            seen_gates = set()
            points = []
            queue = list(starts)
            visited = set()

            def visit(inst, pin, net):
                if self.final.kind(inst) == "logic":
                    if inst not in seen_gates:
                        seen_gates.add(inst)
                        gates.append(inst)
                        queue.extend(self.outputs(self.final, inst).values())
                elif (inst, pin) in target:
                    points.append((inst, pin, net))

            for pins, value in assign:
                for inst, pin in pins:
                    visit(inst, pin, None)
            while queue:
                net = queue.pop()
                if net in visited:
                    continue
                visited.add(net)
                for inst, pin in loads.get(net, []) + restored.get(net, []):
                    visit(inst, pin, net)
            produced = set()
            for inst in gates:
                produced.update(self.outputs(self.final, inst).values())
            feeding = defaultdict(int)
            consumers = defaultdict(list)
            for inst in gates:
                for pin, source in self.inputs(self.final, inst).items():
                    if source in produced and (inst, pin) not in override:
                        feeding[inst] += 1
                        consumers[source].append(inst)
            new = {}
            ready = [inst for inst in gates if feeding[inst] == 0]
            done = 0
            while ready:
                inst = ready.pop()
                done += 1
                master = self.final.insts[inst][0]
                values = {}
                for pin, source in self.inputs(self.final, inst).items():
                    if (inst, pin) in override:
                        values[pin] = override[(inst, pin)]
                    else:
                        values[pin] = new[source] if source in new else current(source)
                for pin, out in self.outputs(self.final, inst).items():
                    new[out] = evaluate_bits(self.functions[master][pin], values, self.mask)
                    for other in consumers.get(out, []):
                        feeding[other] -= 1
                        if feeding[other] == 0:
                            ready.append(other)
            if done != len(gates):
                return None
            if any(out in self.final.outputs and new[out] != current(out) for out in new):
                return None
            for inst, pin, source in points:
                if (inst, pin) in override:
                    value = override[(inst, pin)]
                else:
                    value = new[source] if source in new else current(source)
                if value != target[(inst, pin)]:
                    return None
            return new

        def matching(start, literal, depth_limit):
            """The existing net in the fan-in of start that stands for the ECO net: the nearest
            that equals it while the new registers rest, else the closest by simulation."""
            quiet = quiet_of(literal)
            value = self.signature(literal)
            level = [start]
            seen = {start}
            closest = None
            for depth in range(depth_limit + 1):
                following = []
                for net in level:
                    if net not in taken and net not in forbidden and loads.get(net):
                        original = self.signature(self.final_logic.literal[net])
                        if original in (quiet, quiet ^ self.mask):
                            return net, original != quiet
                        distance = (current(net) ^ value).bit_count()
                        near = min(distance, SIMULATION_BITS - distance)
                        if near <= SIMULATION_BITS // 16 and (closest is None or near < closest[0]):
                            closest = (near, net, distance > SIMULATION_BITS // 2)
                    driver = self.final.driver.get(net)
                    if driver and driver[0] != "port" and self.final.kind(driver[0]) == "logic":
                        for source in self.inputs(self.final, driver[0]).values():
                            if source not in seen:
                                seen.add(source)
                                following.append(source)
                level = following[:SEARCH_WIDTH]
            return None if closest is None else closest[1:]

        new_registers = {self.eco.insts[name][1].get("QN") for key, name in self.eco_points.items()
                         if key not in self.final_points}
        tried = 0
        queue = sorted(items)
        while queue:
            eco_net = queue.pop(0)
            if eco_net not in items:
                continue
            existing, pins, inverted, origin = items[eco_net]
            driver = self.eco.driver.get(eco_net)
            if driver is None or driver[0] == "port" or self.eco.kind(driver[0]) != "logic":
                continue
            sources = [net for net in self.inputs(self.eco, driver[0]).values() if net not in self.found]
            if not sources or any(net in new_registers or net not in self.eco_logic.literal for net in sources):
                continue
            start = existing if existing is not None else origin
            proposal = []
            for source in sorted(set(sources)):
                if source in items:
                    continue
                match = matching(start, self.eco_logic.literal[source], SEARCH_DEPTH)
                if match is None:
                    proposal = None
                    break
                proposal.append((source, match[0], match[1]))
            if proposal is not None:
                # Two new nets on one existing net must be equal or complements.
                kept = {}
                for source, net, flipped in proposal:
                    value = self.signature(self.eco_logic.literal[source]) ^ (self.mask if flipped else 0)
                    if net in kept and kept[net][1] != value:
                        proposal = None
                        break
                    kept.setdefault(net, ((source, net, flipped), value))
                if proposal is not None:
                    proposal = [entry for entry, value in kept.values()]
            if proposal is None or len({net for _, net, _ in proposal}) < len(proposal):
                continue
            tried += 1
            back = existing if existing is not None else origin
            restored = {back: list(pins)}
            assign = []
            for source, net, flipped in proposal:
                value = self.signature(self.eco_logic.literal[source]) ^ (self.mask if flipped else 0)
                assign.append((list(loads[net]), value))
            new = trial(assign, restored, [back])
            if new is None:
                continue
            del items[eco_net]
            loads[back] = loads.get(back, []) + list(pins)
            del loads[f"eco:{eco_net}"]
            if existing is not None:
                taken.discard(existing)
            signature.update(new)
            for (source, net, flipped), (moved, value) in zip(proposal, assign):
                items[source] = [net, moved, flipped, net]
                loads[f"eco:{source}"] = moved
                loads[net] = [pin for pin in loads[net] if pin not in moved]
                signature[f"eco:{source}"] = value
                taken.add(net)
                queue.append(source)

        wrong = []
        self.substitutions = []
        for eco_net, (existing, pins, inverted, origin) in items.items():
            if existing is None:
                wrong.extend(pins)
            else:
                self.substitutions.append((existing, eco_net, inverted, pins))
        self.changed_nets = set()
        for net, eco_net, inverted, moved in self.substitutions:
            for inst, pin in moved:
                if self.final.kind(inst) == "logic":
                    for out in self.outputs(self.final, inst).values():
                        self.changed_nets |= fanout_nets(self.final, self.outputs, out)
        for eco_net, net in list(self.found.items()):
            if net in self.changed_nets:
                del self.found[eco_net]
        return set(wrong), tried

    def culprits(self, failing):
        """Existing nets whose substitution reaches a register input that the proof rejects."""
        points = set(failing)
        found = set()
        for net, eco_net, inverted, moved in self.substitutions:
            reach = set()
            for inst, pin in moved:
                if (inst, pin) in points:
                    found.add(net)
                if self.final.kind(inst) == "logic":
                    for out in self.outputs(self.final, inst).values():
                        reach |= fanout_nets(self.final, self.outputs, out)
            for target in reach:
                if any((inst, pin) in points for inst, pin in self.final.loads.get(target, [])):
                    found.add(net)
                    break
        return found

    # NEW LOGIC
    def net_for(self, eco_net):
        stack = [eco_net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current in self.found:
                self.mapped[current] = self.found[current]
                self.reused[self.found[current]] += 1
                stack.pop()
                continue
            driver = self.eco.driver.get(current)
            if driver is None or driver[0] == "port":
                raise ValueError(f"ECO net {current} has no counterpart in the final netlist")
            inst, pin = driver
            kind = self.eco.kind(inst)
            if kind == "register" and self.eco.endpoint_key(inst) not in self.final_points:
                self.mapped[current] = self.new_register(inst)[1][pin]
                stack.pop()
                continue
            if kind not in ("logic", "tie"):
                raise ValueError(f"ECO net {current} from {inst} has no counterpart in the final netlist")
            master = self.eco.insts[inst][0]
            inputs = self.inputs(self.eco, inst)
            if BUFFER.match(family(master)):
                source = inputs["A"]
                if source not in self.mapped:
                    stack.append(source)
                    continue
                self.mapped[current] = self.mapped[source]
                stack.pop()
                continue
            pending = [source for source in inputs.values() if source not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            name = self.new_name("cell")
            output = self.new_name("net")
            self.nets.append(output)
            connections = {pin_: self.mapped[source] for pin_, source in inputs.items()}
            connections[pin] = output
            self.cells[name] = [master, connections, inst]
            self.mapped[current] = output
            stack.pop()
        return self.mapped[eco_net]

    def inverted_net(self, eco_net):
        net = self.net_for(eco_net)
        name = self.new_name("cell")
        output = self.new_name("net")
        self.nets.append(output)
        self.cells[name] = [INVERTER, {"A": net, "Y": output}, f"inverse of {eco_net}"]
        return output

    def new_register(self, eco_name):
        if eco_name not in self.cells:
            connections = {pin: self.new_name("net") for pin in self.outputs(self.eco, eco_name)}
            self.nets.extend(connections.values())
            self.cells[eco_name] = [self.eco.insts[eco_name][0], connections, eco_name]
        return self.cells[eco_name]

    def build(self, new, rewired):
        for net, eco_net, inverted, moved in self.substitutions:
            source = self.inverted_net(eco_net) if inverted else self.net_for(eco_net)
            for inst, pin in moved:
                self.moves.append((inst, pin, net, source))
        for key, eco_name in new:
            cell = self.new_register(eco_name)
            for pin, net in self.inputs(self.eco, eco_name).items():
                if pin != "CLK":
                    cell[1][pin] = self.net_for(net)
        for inst, pin in sorted(rewired):
            key = self.final.endpoint_key(inst)
            eco_net = self.eco.insts[self.eco_points[key]][1][pin]
            old = self.final.insts[inst][1].get(pin)
            self.moves = [move for move in self.moves if (move[0], move[1]) != (inst, pin)]
            self.moves.append((inst, pin, old, self.net_for(eco_net)))

    # A new register's clock pin joins the leaf net of the nearest register that is clocked
    # from the same net in the ECO netlist.
    def clock_new_registers(self, new, location, positions):
        for key, eco_name in new:
            clock = self.eco.insts[eco_name][1]["CLK"]
            siblings = [self.final_points.get(self.eco.endpoint_key(inst)) for inst, pin in self.eco.loads[clock]
                        if pin == "CLK" and self.eco.kind(inst) == "register"]
            siblings = [name for name in siblings if name in positions]
            if not siblings:
                raise ValueError(f"no register of the final netlist shares the clock of {key}")
            nearest = min(siblings, key=lambda name: math.dist(positions[name], location[eco_name]))
            self.cells[eco_name][1]["CLK"] = self.final.insts[nearest][1]["CLK"]

    # PROOF
    def patched(self):
        """The final netlist with the patch, as a netlist of its own."""
        netlist = object.__new__(Netlist)
        netlist.path = "patched"
        netlist.inputs = self.final.inputs
        netlist.outputs = self.final.outputs
        netlist.insts = dict(self.final.insts)
        for inst, pin, old, new in self.moves:
            master, pins = netlist.insts[inst]
            pins = dict(pins)
            pins[pin] = new
            netlist.insts[inst] = (master, pins)
        for name, (master, pins, _) in self.cells.items():
            netlist.insts[name] = (master, dict(pins))
        netlist.driver = {port: ("port", port) for port in netlist.inputs}
        netlist.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                direction = DIRECTIONS[master].get(pin)
                if direction == "OUTPUT":
                    netlist.driver[net] = (name, pin)
                elif direction == "INPUT":
                    netlist.loads[net].append((name, pin))
        return netlist

    def prove(self):
        """Endpoints whose inputs the patch touched, or that the ECO changed, that the patched netlist
        does not provably give their ECO inputs."""
        netlist = self.patched()
        logic = Logic(netlist, self.aig, self.functions, DIRECTIONS)
        points = []
        for name in netlist.insts:
            key = netlist.endpoint_key(name)
            eco_name = self.eco_points.get(key) if key else None
            if eco_name is None:
                continue
            eco_pins = self.eco.insts[eco_name][1]
            for pin, net in self.inputs(netlist, name).items():
                if pin not in eco_pins:
                    continue
                before = self.final_logic.literal.get(self.final.insts[name][1].get(pin)) if name in self.final.insts else None
                literal = logic.of(net)
                wanted = self.eco_logic.literal[eco_pins[pin]]
                if literal != wanted and (before != literal or key in self.changed_keys or name in self.cells):
                    points.append((name, pin, self.aig.xor(literal, wanted)))
        for port in netlist.outputs:
            if logic.of(port) != self.final_logic.literal.get(port):
                points.append(("port", port, self.aig.xor(logic.of(port), self.eco_logic.literal[port])))
        proved = proved_outputs(self.aig, [literal for _, _, literal in points], self.folder, "patch")
        return [(name, pin) for index, (name, pin, _) in enumerate(points) if index not in proved]


def fanout_nets(netlist, outputs, start):
    nets = {start}
    queue = [start]
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads.get(net, []):
            if netlist.kind(inst) == "logic":
                for out in outputs(netlist, inst).values():
                    if out not in nets:
                        nets.add(out)
                        queue.append(out)
    return nets


def sweep(final, patch):
    """Cells of the old logic that drive nothing once the patch is in."""
    loads = {net: set(items) for net, items in final.loads.items()}
    for inst, pin, old, new in patch.moves:
        if old is not None:
            loads[old].discard((inst, pin))
    for net in patch.reused:
        loads.setdefault(net, set()).add(("eco", net))
    for name, (master, pins, _) in patch.cells.items():
        for pin, net in pins.items():
            if DIRECTIONS[master].get(pin) == "INPUT":
                loads.setdefault(net, set()).add((name, pin))
    removed = []
    queue = [old for _, _, old, _ in patch.moves if old is not None]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in final.outputs:
            continue
        driver = final.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        if inst in removed or final.kind(inst) != "logic" or inst.startswith("spare_"):
            continue
        master, pins = final.insts[inst]
        outputs = [n for p, n in pins.items() if DIRECTIONS[master].get(p) == "OUTPUT"]
        if any(loads.get(n) or n in final.outputs for n in outputs):
            continue
        removed.append(inst)
        for pin, source in pins.items():
            if DIRECTIONS[master].get(pin) == "INPUT":
                loads[source].discard((inst, pin))
                queue.append(source)
    return removed


def place(patch, positions):
    """Each new cell goes to the mean of the pins it joins; cells joined only to new cells follow."""
    places = defaultdict(list)
    for name, (master, pins) in patch.final.insts.items():
        if name in positions:
            for pin, net in pins.items():
                if len(places[net]) < 16:
                    places[net].append(positions[name])
    for inst, pin, old, new in patch.moves:
        if inst in positions:
            places[new].append(positions[inst])
    members = defaultdict(list)
    for name, (master, pins, _) in patch.cells.items():
        for net in pins.values():
            members[net].append(name)
    location = {}
    for _ in range(30):
        for name, (master, pins, _) in patch.cells.items():
            points = []
            for pin, net in pins.items():
                if pin == "CLK":
                    continue
                points.extend(places.get(net, []))
                points.extend(location[other] for other in members[net] if other != name and other in location)
            if points:
                location[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in patch.cells if name not in location]
    if missing:
        raise ValueError(f"no place found for {missing[:5]}")
    return location


def take_spares(patch, location, positions, reach):
    """Spares of the ECO strip take the new gates of their function that lie within reach."""
    free = defaultdict(list)
    for name in patch.final.insts:
        match = SPARE.match(name)
        if match and name in positions:
            free[SPARE_FAMILY[match.group(1)]].append(name)
    options = []
    for name, (master, pins, _) in patch.cells.items():
        for spare in free.get(family(master), []):
            distance = math.dist(location[name], positions[spare])
            if distance <= reach:
                options.append((distance, name, spare))
    taken = {}
    used = set()
    for distance, name, spare in sorted(options):
        if name not in taken and spare not in used:
            taken[name] = spare
            used.add(spare)
    return taken


def grouped(lines):
    """Register lines with their indexes folded into ranges, as u_rsp.g_slot[0:7].word[0:55]."""
    groups = defaultdict(list)
    for line in lines:
        name, kind, pins = line.split("\t")
        indexes = tuple(int(number) for number in re.findall(r"\[(\d+)\]", name))
        groups[(re.sub(r"\[\d+\]", "[#]", name), kind, pins)].append(indexes)
    result = []
    for (pattern, kind, pins), members in sorted(groups.items()):
        name = pattern
        for position in range(pattern.count("[#]")):
            values = [member[position] for member in members]
            low, high = min(values), max(values)
            name = name.replace("[#]", f"[{low}]" if low == high else f"[{low}:{high}]", 1)
        result.append(f"{name:44} {kind:8} {pins:8} {len(members)}")
    return result


def tcl_list(items):
    """One entry a line; a name in braces keeps its escaped brackets."""
    lines = []
    for item in items:
        words = " ".join("{" + str(word) + "}" for word in item)
        lines.append("    " + (words if len(item) == 1 else "{" + words + "}"))
    return "\n".join(lines)


def odb_name(name):
    """The database escapes the brackets of a name that is not a port's bus bit."""
    return name.replace("[", "\\[").replace("]", "\\]")


def odb_net(final, net):
    if net in final.inputs or net in final.outputs:
        return net
    return odb_name(net)




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_synth")
    parser.add_argument("eco_synth")
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-reach", type=float, default=40.0)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    views = settings()
    DIRECTIONS.update(pin_directions(views["cell_lefs"] + views["macro_lefs"]))
    base = Netlist(args.base_synth, DIRECTIONS)
    eco = Netlist(args.eco_synth, DIRECTIONS)
    final = Netlist(args.final, DIRECTIONS)
    masters = {master for netlist in (base, eco, final) for master, _ in netlist.insts.values()}
    functions = cell_functions(views["slow_libs"], masters | {INVERTER})
    aig = Aig()
    base_logic = Logic(base, aig, functions, DIRECTIONS)
    eco_logic = Logic(eco, aig, functions, DIRECTIONS)
    final_logic = Logic(final, aig, functions, DIRECTIONS)

    # CHANGED REGISTERS
    changed, new, removed_points, ports = changed_endpoints(base, eco, base_logic, eco_logic, folder)
    if removed_points or ports:
        raise ValueError(f"the ECO removes registers {removed_points[:5]} or changes outputs {ports[:5]}, "
                         "which the patch does not handle")
    for key, pins in changed.items():
        wrong = [pin for pin in pins if not REWIRED_PINS.match(pin)]
        if wrong:
            raise ValueError(f"{key}: the ECO changes its {' '.join(wrong)}, which the patch does not handle")
    final_points = final.endpoints()
    missing = [key for key in changed if key not in final_points]
    if missing:
        raise ValueError(f"changed registers missing from the final netlist: {missing[:5]}")
    lines = [f"{key}\tnew\t{' '.join(sorted(pin for pin in eco.insts[name][1] if DIRECTIONS[eco.insts[name][0]].get(pin) == 'INPUT'))}"
             for key, name in new]
    lines += [f"{key}\tchanged\t{' '.join(pins)}" for key, pins in changed.items()]
    lines.sort()
    (folder / "eco_registers.txt").write_text("".join(line + "\n" for line in lines))
    print(f"eco_patch: {len(new)} new and {len(changed)} changed registers, clock gates and macros "
          f"(each in {folder / 'eco_registers.txt'})")
    for line in grouped(lines):
        print("    " + line)

    # CONES
    patch = Patch(eco, final, eco_logic, final_logic, functions, folder)
    patch.changed_keys = set(changed)
    roots = [net for key, name in new for pin, net in patch.inputs(eco, name).items() if pin != "CLK"]
    roots += [eco.insts[patch.eco_points[key]][1][pin] for key, pins in changed.items() for pin in pins]
    cone = patch.cone(roots)
    tried, proved = patch.find_existing(cone)
    print(f"eco_patch: {len(cone)} nets in the new cones, {len(patch.found_all)} of them in the final netlist "
          f"({proved} of {tried} candidates proved by SAT sweeping)")

    # PATCH AND PROOF
    # A substitution that the proof rejects is barred and the cut worked out again; registers
    # that still fail then take their whole new cones.
    forbidden = set()
    extra = set()
    for round in range(PROOF_ROUNDS):
        wrong, trials = patch.rectify(changed, cone, forbidden)
        patch.cells, patch.nets, patch.moves, patch.mapped = {}, [], [], {}
        patch.reused = defaultdict(int)
        patch.build(new, wrong | extra)
        failing = patch.prove()
        print(f"eco_patch: round {round + 1}: {len(patch.substitutions)} existing nets take new drivers, "
              f"{len(wrong | extra)} register inputs take new cones, {len(failing)} register inputs not proved")
        if not failing:
            break
        if any(name == "port" for name, pin in failing):
            raise ValueError(f"the patch changes output ports: {[pin for name, pin in failing if name == 'port'][:5]}")
        if any(name not in final.insts for name, pin in failing):
            raise ValueError(f"new registers not proved: {[name for name, pin in failing if name not in final.insts][:5]}")
        culprits = patch.culprits(failing)
        if culprits:
            forbidden |= culprits
            continue
        extra |= set(failing)
        patch.find_existing(patch.cone([eco.insts[patch.eco_points[final.endpoint_key(name)]][1][pin] for name, pin in failing]))
    else:
        raise ValueError("the patched netlist is still not proved equal to the ECO netlist")

    removed = sweep(final, patch)
    positions = def_positions(args.def_file)
    location = place(patch, positions)
    patch.clock_new_registers(new, location, positions)
    spares = take_spares(patch, location, positions, args.spare_reach)

    # EDITS
    # A gate that a spare takes keeps the spare's name and place; the spare's tie goes.
    created = [(name, master) for name, (master, pins, _) in patch.cells.items() if name not in spares]
    connections = []
    for name, (master, pins, _) in patch.cells.items():
        for pin, net in pins.items():
            connections.append((odb_name(spares.get(name, name)), pin, odb_net(final, net)))
    gone = set(removed)
    for inst, pin, old, new_net in patch.moves:
        if inst not in gone:
            connections.append((odb_name(inst), pin, odb_net(final, new_net)))
    ties = [f"{spare}_tie" for spare in spares.values() if f"{spare}_tie" in final.insts]
    removed_all = removed + ties

    with open(folder / "eco_patch.tcl", "w") as stream:
        stream.write("set eco_removed {\n" + tcl_list([(odb_name(name),) for name in removed_all]) + "\n}\n")
        stream.write("set eco_nets {\n" + tcl_list([(odb_name(net),) for net in patch.nets]) + "\n}\n")
        stream.write("set eco_cells {\n" + tcl_list([(odb_name(name), master, f"{location[name][0]:.3f}",
                                                        f"{location[name][1]:.3f}") for name, master in created]) + "\n}\n")
        stream.write("set eco_spares {\n" + tcl_list([(odb_name(spare),) for spare in spares.values()]) + "\n}\n")
        stream.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")

    with open(folder / "eco_cells.txt", "w") as stream:
        for name, master in created:
            stream.write(f"added\t{name}\t{master}\t{patch.cells[name][2]}\n")
        for name, spare in spares.items():
            stream.write(f"spare\t{spare}\t{patch.cells[name][0]}\t{patch.cells[name][2]}\n")
        for name in removed:
            stream.write(f"removed\t{name}\t{final.insts[name][0]}\tdrove only logic that the patch replaces\n")
        for name in ties:
            stream.write(f"removed\t{name}\t{final.insts[name][0]}\ttie of a spare that now carries logic\n")
        for net, eco_net, inverted, moved in patch.substitutions:
            stream.write(f"driven\t{net}\t{len(moved)} loads\tnow from {'the inverse of ' if inverted else ''}{eco_net} of the ECO netlist\n")

    kinds = defaultdict(int)
    for name, master in created:
        kinds[family(master)] += 1
    print(f"eco_patch: {len(created)} cells added, {len(spares)} spares used, {len(removed_all)} cells removed, "
          f"{len(patch.moves)} pins moved to new nets, {len(patch.reused)} final nets reused")
    print("    added " + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, RuntimeError, OSError) as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)
