#!/usr/bin/env python3
"""Works out the late change as a small patch of the routed base, at its rectification points.

    eco_rectify.py --final FINAL.v --def FINAL.def --probe PROBE.v --eco ECO.v --out DIR

The late change acts only inside each walk context of u_walk. For each context this script
finds the nets of the base's final netlist that carry the signals the change reads, and the
points where its change enters, and adds only the logic of the change there:

- the restart flop and its next state, rst & (kill_here ? kill_gpa & guest_2mb : restart & pend);
- the finish request, gated by ~restart at the output of the gate that drives it;
- the keep mask of guest-physical bits [20:12], which also opens on guest_2mb;
- the kill term, which also lets a restarting walk be killed by domain or IOVA range;
- the hold term of killed, which the restart clears when its read has returned;
- the restart arm of the state, which sends a restarting walk to S_TABLE;
- the next state of final_page, cleared when the domain table entry returns.

Signals are found by their function. PROBE.v is the frozen RTL with kept wires on these signals
(flow/eco_probe.py), synthesized with the base's settings, so that each signal's function in
terms of the registers, macros and ports is known. A net of the final netlist that has the same
simulation signature, either way round, is taken when SAT sweeping proves it equal. A point of
change is a pin in the cone of a changed register's input: the script tries, pin by pin, to
put the pin's net through one gate with the change's term (x | a, x & a, x | ~a, x & ~a), and
takes the pin nearest to the register at which the register input becomes the ECO netlist's
while no other register, gate, macro or port changes. The whole patch is then proved equal to
ECO.v (the ECO RTL synthesized afresh) at every input of a register, clock gate and macro and at
every output port that it reaches, and at every one that ECO.v changes against the base.

The gates so built (two-input gates and inverters) are then mapped afresh for area onto the
kit's cells as one combinational block between the base's nets and the nets that base pins
and the restart flops read (--map: the synthesis command, tools/synth_patch.tcl), and the
mapped block is proved equal to those gates output by output. An inverter of the mapped block
on a base net whose complement the base already carries is dropped for that net, proved with
the whole patch in place.

Where the base kept copies of a finish request, each that still carries the old function is
gated too. Registers outside the contexts whose inputs then still differ from ECO.v by
simulation (the response slots, which read the finish pick through merged gates) take ~restart
at the pin of their cone, ahead of the context's state registers, that most lessens the
difference with no other input changing; the closing proof covers them.

The new cells go into the ECO strip under the splinter band, each beside the x of its context's
registers. Spares of the strip (inverters, NAND2, NOR2, AOI21 and AOI22) take the new gates
of their function within 20 um; a spare's tie goes. The restart flops are new cells, named as
ECO.v names them so that the equivalence check pairs them, and take the clock leaf of the
nearest ungated register.

--resub UM (not used by the ECO stage; the trial eco-05 of runs/eco-05.rst) then tries to rebuild
each cell of the mapped block, with the cells that feed only it, on nets the base already has
within UM um, or on two of them through one two-input cell, proved by SAT with the whole patch
in place. --resub-control keeps the inverters on base nets, so that it must find their
complements: a control that the search finds what is there.

--contexts runs a trial on some contexts alone and writes no patch.

DIR gets eco_patch.tcl (the edits, as lists that flow/eco.tcl applies), eco_points.txt (each
signal and point found, per context), eco_cells.txt (each cell added, removed or used as a
spare), eco_removed.toml (the removed cells, for the sign-off's frozen check) and the AIGs of
the proofs.
"""

import argparse
import math
import pathlib
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch as ep  # noqa: E402

CONTEXTS = 23
SIM_BITS = 4096
CANDIDATES = 200
SEARCH_DEPTH = 8
SEARCH_PINS = 600
SURVIVORS = 64
REST_DEPTH = 16
REST_PINS = 6000
SPARE_REACH = 20.0
# Probes of sub-terms that the base may hold as nets; where it does not, they are built.
# A probe that equals a net which the base RTL keeps takes that net's name in the probe netlist.
KEPT_PROBES = {"p_fr": "u_walk.finish_request[{context}]", "p_has_result": "u_walk.g_ctx[{context}].gpa_wide"}
OPTIONAL = ("p_fg", "p_start", "p_hold", "p_fdh", "p_fdc", "p_s2_host", "p_gsize1")
STRIP_HEIGHT = 8.64
ROW = 1.08

# Cells the patch is built of; x1 sizes, which the stage's repair may change.
CELL = {
    "INV": "INVx1_ASAP7_75t_R",
    "AND2": "AND2x2_ASAP7_75t_R",
    "OR2": "OR2x2_ASAP7_75t_R",
    "NAND2": "NAND2xp5_ASAP7_75t_R",
    "NOR2": "NOR2xp33_ASAP7_75t_R",
}
PINS = {"INV": ["A"], "AND2": ["A", "B"], "OR2": ["A", "B"], "NAND2": ["A", "B"], "NOR2": ["A", "B"]}
OUTPUT = "Y"
SPARE = re.compile(r"^spare_(invx2|nand2x1|nor2x1|aoi21x1|aoi22x1|sdfhx1)_\d+$")
SPARE_KIND = {"invx2": "INV", "nand2x1": "NAND2", "nor2x1": "NOR2", "aoi21x1": "AOI21", "aoi22x1": "AOI22",
              "sdfhx1": "FLOP"}


class Fail(Exception):
    pass


# SIMULATION
class Sim:
    """Random values of every AIG variable, extended as the AIG grows."""

    def __init__(self, aig, bits, seed):
        self.aig = aig
        self.mask = (1 << bits) - 1
        values, _, _ = aig.simulate(bits, seed)
        self.values = values
        self.random = random.Random(seed + 1)
        self.bits = bits

    def sig(self, literal):
        fanins = self.aig.fanins
        values = self.values
        for variable in range(len(values), len(fanins)):
            fanin = fanins[variable]
            if fanin is None:
                values.append(self.random.getrandbits(self.bits))
                continue
            a, b = fanin
            values.append((values[a >> 1] ^ (self.mask if a & 1 else 0)) & (values[b >> 1] ^ (self.mask if b & 1 else 0)))
        return values[literal >> 1] ^ (self.mask if literal & 1 else 0)


class Zeroed(ep.Logic):
    """The ECO netlist's logic with the new registers at rest: their QN reads 1."""

    def __init__(self, netlist, aig, functions, directions, resting):
        self.resting = resting
        super().__init__(netlist, aig, functions, directions)

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] != "port":
            key = self.netlist.endpoint_key(driver[0])
            if key in self.resting:
                return 1 if driver[1] == "QN" else 0
        return super().leaf(net)


# THE PATCH
class Rectifier:
    def __init__(self, args):
        self._ins = {}
        self._outs = {}
        views = ep.settings()
        ep.DIRECTIONS.update(ep.pin_directions(views["cell_lefs"] + views["macro_lefs"]))
        self.dirs = ep.DIRECTIONS
        self.final = ep.Netlist(args.final, self.dirs)
        self.probe = ep.Netlist(args.probe, self.dirs)
        self.eco = ep.Netlist(args.eco, self.dirs)
        masters = {m for n in (self.final, self.probe, self.eco) for m, _ in n.insts.values()} | set(CELL.values())
        self.functions = ep.cell_functions(views["slow_libs"], masters)
        self.aig = ep.Aig()
        self.fl = ep.Logic(self.final, self.aig, self.functions, self.dirs)
        self.pl = ep.Logic(self.probe, self.aig, self.functions, self.dirs)
        self.el = ep.Logic(self.eco, self.aig, self.functions, self.dirs)
        self.final_points = self.final.endpoints()
        self.eco_points = self.eco.endpoints()
        self.new_keys = sorted(k for k in self.eco_points if k not in self.final_points)
        self.el0 = Zeroed(self.eco, self.aig, self.functions, self.dirs, set(self.new_keys))
        self.folder = pathlib.Path(args.out)
        self.def_file = args.def_file
        self.way_width = 16.72
        self.positions = ep.def_positions(args.def_file)
        self.sim = Sim(self.aig, SIM_BITS, 1)
        self.overrides = {}      # (inst, pin) -> literal the pin now reads
        self.cells = {}          # name -> [family, {pin: net}, literal of output, context, note]
        self.nets = []
        self.driver_moves = []   # (inst, pin, new net): a base driver that now drives a new net
        self.load_moves = []     # (inst, pin, new net): a base pin that now reads a new net
        self.literal_of = {}     # net -> literal, for new nets
        self.points = []         # lines of eco_points.txt
        self.count = 0
        self.taken = set(self.final.insts) | set(self.final.driver) | set(self.final.loads)
        self.proof_rounds = 0
        self.index = None
        self._cache = (-1, None, None)
        self._kinds = {}
        self._cones = {}
        self.search_depth = SEARCH_DEPTH
        self.search_pins = SEARCH_PINS
        self._fanout = {}
        self._behind = {}
        self._version = 0
        self.only = None if args.contexts is None else [int(c) for c in args.contexts.split(",")]
        self.map_command = args.map
        self.resub = args.resub
        self.control = args.resub_control

    # helpers
    def ins(self, netlist, inst):
        if netlist is self.final:
            found = self._ins.get(inst)
            if found is None:
                master, pins = netlist.insts[inst]
                found = self._ins[inst] = {p: n for p, n in pins.items() if self.dirs[master].get(p) == "INPUT"}
            return found
        master, pins = netlist.insts[inst]
        return {p: n for p, n in pins.items() if self.dirs[master].get(p) == "INPUT"}

    def outs(self, netlist, inst):
        if netlist is self.final:
            found = self._outs.get(inst)
            if found is None:
                master, pins = netlist.insts[inst]
                found = self._outs[inst] = {p: n for p, n in pins.items() if self.dirs[master].get(p) == "OUTPUT"}
            return found
        master, pins = netlist.insts[inst]
        return {p: n for p, n in pins.items() if self.dirs[master].get(p) == "OUTPUT"}

    def new_name(self, prefix):
        while True:
            self.count += 1
            name = f"{prefix}_{self.count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def prove(self, literals, name):
        self.proof_rounds += 1
        name = re.sub(r"[^\w]", "_", name)
        return ep.proved_outputs(self.aig, literals, self.folder, f"{name}_{self.proof_rounds}")

    def lit(self, net):
        """A net's literal with the patch so far."""
        if net in self.literal_of:
            return self.literal_of[net]
        if not self.overrides:
            return self.fl.literal[net]
        key = self._version
        if self._cache[0] != key:
            self._cache = (key, self.affected(self.overrides), {})
        return self.relit(net, self.overrides, self._cache[1], self._cache[2])

    # FINDING NETS BY FUNCTION
    def usable(self, net):
        driver = self.final.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        kind = self.final.kind(driver[0])
        if kind not in ("logic", "register"):
            return False
        if driver[0].startswith("spare_"):
            return False
        for load, pin in self.final.loads.get(net, []):
            if pin in ("CLK", "clk"):
                return False
        return True

    def build_index(self):
        self.index = defaultdict(list)
        for net, literal in self.fl.literal.items():
            if literal in (0, 1) or not self.usable(net):
                continue
            signature = self.sim.sig(literal)
            self.index[signature].append(net)

    def find(self, requests, name):
        """Final nets for the literals requested: {key: literal} -> {key: (net, inverted)}."""
        if self.index is None:
            self.build_index()
        pairs = []
        result = {}
        for key, literal in requests.items():
            signature = self.sim.sig(literal)
            options = [(net, False) for net in self.index.get(signature, [])]
            options += [(net, True) for net in self.index.get(signature ^ self.sim.mask, [])]
            options.sort(key=lambda item: self.preference(item[0], item[1]))
            for net, inverted in options[:CANDIDATES]:
                if self.fl.literal[net] ^ (1 if inverted else 0) == literal:
                    result.setdefault(key, (net, inverted))
                else:
                    pairs.append((key, net, inverted, self.aig.xor(literal, self.fl.literal[net] ^ (1 if inverted else 0))))
        proved = self.prove([p[3] for p in pairs], name)
        for index, (key, net, inverted, _) in enumerate(pairs):
            if index in proved and key not in result:
                result[key] = (net, inverted)
        return result

    def preference(self, net, inverted):
        """Nets straight from their register or gate first, then those behind buffers; true polarity first."""
        master = self.final.insts[self.final.driver[net][0]][0]
        fam = ep.family(master)
        return (1 if ep.BUFFER.match(fam) or fam == "INV" else 0, 1 if inverted else 0, net)

    # RECOMPUTING A CONE WITH PINS OVERRIDDEN
    def kind_of(self, inst):
        kind = self._kinds.get(inst)
        if kind is None:
            kind = self.final.kind(inst) if inst in self.final.insts else "none"
            self._kinds[inst] = kind
        return kind

    def fanout_of(self, inst):
        loads = self._fanout.get(inst)
        if loads is None:
            loads = [load for out in self.outs(self.final, inst).values() for load, _ in self.final.loads.get(out, [])]
            self._fanout[inst] = loads
        return loads

    def affected(self, overrides):
        """The base's logic gates behind the pins overridden (the netlist is fixed, so the set
        behind one gate is kept)."""
        starts = {inst for inst, _ in overrides}
        if len(starts) == 1:
            (inst,) = starts
            if inst not in self._behind:
                self._behind[inst] = frozenset(self._affected(starts))
            return set(self._behind[inst])
        return self._affected(starts)

    def _affected(self, starts):
        gates = set()
        queue = list(starts)
        while queue:
            inst = queue.pop()
            if inst in gates or self.kind_of(inst) != "logic":
                continue
            gates.add(inst)
            queue.extend(self.fanout_of(inst))
        return gates

    def base_affected(self):
        """The gates behind every pin the patch has overridden so far, kept until the patch changes."""
        if self._cache[0] != self._version:
            self._cache = (self._version, self.affected(self.overrides), {})
        return self._cache[1]

    def relit(self, net, overrides, gates, memo):
        """The literal of a final net with some pins reading other literals."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.final.driver.get(current)
            if driver is None or driver[0] == "port" or driver[0] not in gates:
                memo[current] = self.literal_of.get(current, self.fl.literal.get(current))
                stack.pop()
                continue
            inst, pin = driver
            inputs = self.ins(self.final, inst)
            pending = [s for p, s in inputs.items() if (inst, p) not in overrides and s not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: overrides[(inst, p)] if (inst, p) in overrides else memo[s] for p, s in inputs.items()}
            master = self.final.insts[inst][0]
            memo[current] = self.aig.evaluate(self.functions[master][pin], values)
            stack.pop()
        return memo[net]

    def pin_literal(self, inst, pin, overrides, gates, memo):
        if (inst, pin) in overrides:
            return overrides[(inst, pin)]
        return self.relit(self.final.insts[inst][1][pin], overrides, gates, memo)

    def endpoints_reached(self, gates, extra):
        """Endpoint pins and output ports behind the gates or the pins."""
        found = set(extra)
        for inst in gates:
            for out in self.outs(self.final, inst).values():
                if out in self.final.outputs:
                    found.add(("port", out))
                for load, pin in self.final.loads.get(out, []):
                    if self.kind_of(load) in ("register", "gate", "macro"):
                        found.add((load, pin))
        return found

    def target(self, inst, pin, logic):
        """The ECO netlist's literal at a final endpoint pin, or None if that pin has none there."""
        if inst == "port":
            return logic.literal.get(pin)
        key = self.final.endpoint_key(inst)
        eco_name = self.eco_points.get(key)
        if eco_name is None:
            return None
        net = self.eco.insts[eco_name][1].get(pin)
        return None if net is None else logic.of(net)

    def current(self, inst, pin, overrides=None):
        overrides = self.overrides if overrides is None else overrides
        gates = self.affected(overrides)
        if inst == "port":
            return self.relit(pin, overrides, gates, {})
        return self.pin_literal(inst, pin, overrides, gates, {})

    # SEARCH FOR A POINT OF CHANGE
    def cone_pins(self, inst, pin):
        """Pins in the fan-in cone of an endpoint pin, nearest first, with their depth."""
        key = (inst, pin, self.search_depth, self.search_pins)
        if key not in self._cones:
            self._cones[key] = self._cone_pins(inst, pin)
        return self._cones[key]

    def _cone_pins(self, inst, pin):
        result = [(0, inst, pin)]
        seen = {self.final.insts[inst][1][pin]}
        level = [self.final.insts[inst][1][pin]]
        for depth in range(1, self.search_depth + 1):
            following = []
            for net in level:
                driver = self.final.driver.get(net)
                if driver is None or driver[0] == "port" or self.final.kind(driver[0]) != "logic":
                    continue
                for p, source in self.ins(self.final, driver[0]).items():
                    result.append((depth, driver[0], p))
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            level = following
            if len(result) > self.search_pins:
                break
        return result[:self.search_pins]

    def search(self, context, what, endpoint, goal, term, forms, fixed, care=1, passes=(False, True), also=()):
        """The nearest pin of the endpoint's cone where one gate with the term makes the endpoint
        reach its goal literal, with no endpoint outside `fixed` changing. Where none does, the
        gate that drives such a pin is copied for that pin alone, with the term at one of its
        inputs. Returns depth, pin, form, literal and the copied gate's input (or None)."""
        for cloning in passes:
            found = self.search_pass(context, what, endpoint, goal, term, forms, fixed, care, cloning, also)
            if found:
                return found
        raise Fail(f"context {context}: no point of change found for {what} at {endpoint[0]}/{endpoint[1]}")

    def search_pass(self, context, what, endpoint, goal, term, forms, fixed, care, cloning, also=()):
        inst, pin = endpoint
        care_sig = self.sim.sig(care)
        goal_sig = self.sim.sig(goal) & care_sig
        survivors = []
        before = {}
        base_gates = self.base_affected()
        base_memo = {}
        for depth, g, p in self.cone_pins(inst, pin):
            logic_gate = self.kind_of(g) == "logic"
            own_gates = self.affected({(g, p): 0}) if logic_gate else set()
            options = []
            if not cloning:
                x = self.pin_literal(g, p, self.overrides, base_gates, base_memo)
                for form in forms:
                    a = term ^ (1 if form[1] else 0)
                    options.append((form, None, self.aig.conj(x, a) if form[0] == "and" else self.aig.disj(x, a)))
            else:
                driver = self.final.driver.get(self.final.insts[g][1][p])
                if (g, p) in self.overrides or driver is None or driver[0] == "port" or self.final.kind(driver[0]) != "logic":
                    continue
                h, out_pin = driver
                master = self.final.insts[h][0]
                inputs = {q: self.pin_literal(h, q, self.overrides, base_gates, base_memo) for q in self.ins(self.final, h)}
                for q in inputs:
                    for form in forms:
                        a = term ^ (1 if form[1] else 0)
                        values = dict(inputs)
                        values[q] = self.aig.conj(inputs[q], a) if form[0] == "and" else self.aig.disj(inputs[q], a)
                        options.append((form, (h, q), self.aig.evaluate(self.functions[master][out_pin], values)))
            for form, clone, new in options:
                trial = dict(self.overrides)
                trial[(g, p)] = new
                gates = base_gates | own_gates
                memo = {}
                value = self.pin_literal(inst, pin, trial, gates, memo)
                if self.sim.sig(value) & care_sig != goal_sig:
                    continue
                # Endpoints of `also` reach their goals too, and no other endpoint may change.
                reached = self.endpoints_reached(own_gates, []) if logic_gate else {(g, p)}
                ok = True
                others = []
                for a_inst, a_pin, a_goal in also:
                    after = self.pin_literal(a_inst, a_pin, trial, gates, memo)
                    if self.sim.sig(after) != self.sim.sig(a_goal):
                        ok = False
                        break
                    if after != a_goal:
                        others.append(self.aig.xor(after, a_goal))
                if not ok:
                    continue
                for e_inst, e_pin in reached:
                    if (e_inst, e_pin) == (inst, pin) or (e_inst, e_pin) in fixed:
                        continue
                    if (e_inst, e_pin) not in before:
                        before[(e_inst, e_pin)] = (self.relit(e_pin, self.overrides, base_gates, base_memo) if e_inst == "port"
                                                   else self.pin_literal(e_inst, e_pin, self.overrides, base_gates, base_memo))
                    after = (self.relit(e_pin, trial, gates, memo) if e_inst == "port"
                             else self.pin_literal(e_inst, e_pin, trial, gates, memo))
                    if self.sim.sig(after) != self.sim.sig(before[(e_inst, e_pin)]):
                        ok = False
                        break
                    if after != before[(e_inst, e_pin)]:
                        others.append(self.aig.xor(after, before[(e_inst, e_pin)]))
                if ok:
                    survivors.append((depth, g, p, form, new, clone, self.aig.conj(care, self.aig.xor(value, goal)), others))
            if len(survivors) >= SURVIVORS:
                break
        literals = []
        spans = []
        for entry in survivors:
            spans.append(range(len(literals), len(literals) + 1 + len(entry[7])))
            literals.extend([entry[6]] + entry[7])
        proved = self.prove(literals, f"point_{context}_{what}") if literals else set()
        for entry, span in zip(survivors, spans):
            if all(index in proved for index in span):
                return entry[:6]
        return None

    def search_net(self, context, what, endpoint, goal, net, term, form):
        """Pins of logic gates that read a given net, gate by gate: the smallest set of gates (up
        to four, or all of them) whose pins on the net, read through one new gate with the term,
        make the endpoint reach its goal with no other endpoint changing. Returns the pins."""
        import itertools
        inst, pin = endpoint
        units = defaultdict(list)
        for g, p in self.final.loads.get(net, []):
            if g in self.final.insts and self.final.kind(g) == "logic" and (g, p) not in self.overrides:
                units[g].append((g, p))
        keys = sorted(units)
        x = self.lit(net)
        new = self.aig.conj(x, term ^ (1 if form[1] else 0)) if form[0] == "and" else self.aig.disj(x, term ^ (1 if form[1] else 0))
        goal_sig = self.sim.sig(goal)
        base_gates = self.affected(self.overrides)
        base_memo = {}
        survivors = []
        sizes = sorted({size for size in (1, 2, 3, 4) if size <= len(keys)} | {len(keys)})
        for size in sizes:
            for group in itertools.combinations(keys, size):
                pins = [pin_ for key in group for pin_ in units[key]]
                trial = dict(self.overrides)
                for item in pins:
                    trial[item] = new
                own = self.affected({item: 0 for item in pins})
                gates = base_gates | own
                memo = {}
                value = self.pin_literal(inst, pin, trial, gates, memo)
                if self.sim.sig(value) != goal_sig:
                    continue
                others = []
                ok = True
                for e_inst, e_pin in self.endpoints_reached(own, []):
                    if (e_inst, e_pin) == (inst, pin):
                        continue
                    before = (self.relit(e_pin, self.overrides, base_gates, base_memo) if e_inst == "port"
                              else self.pin_literal(e_inst, e_pin, self.overrides, base_gates, base_memo))
                    after = (self.relit(e_pin, trial, gates, memo) if e_inst == "port"
                             else self.pin_literal(e_inst, e_pin, trial, gates, memo))
                    if self.sim.sig(after) != self.sim.sig(before):
                        ok = False
                        break
                    if after != before:
                        others.append(self.aig.xor(after, before))
                if ok:
                    survivors.append((pins, self.aig.xor(value, goal), others))
        literals = []
        spans = []
        for pins, miter, others in survivors[:SURVIVORS]:
            spans.append(range(len(literals), len(literals) + 1 + len(others)))
            literals.extend([miter] + others)
        proved = self.prove(literals, f"pins_{context}_{what}") if literals else set()
        for (pins, miter, others), span in zip(survivors, spans):
            if all(index in proved for index in span):
                return pins
        raise Fail(f"context {context}: no pins on {net} found for {what} ({len(survivors)} candidates by simulation)")

    # NEW GATES
    def gate(self, family, inputs, context, note):
        """A new gate on nets (each given as a net name); returns its output net."""
        name = self.new_name(f"eco_c{context}")
        out = self.new_name(f"eco_c{context}_n")
        self.nets.append(out)
        pins = dict(zip(PINS[family], inputs))
        pins[OUTPUT] = out
        values = {p: self.lit(n) for p, n in zip(PINS[family], inputs)}
        literal = self.aig.evaluate(self.functions[CELL[family]][OUTPUT], values)
        self.literal_of[out] = literal
        self.cells[name] = [family, pins, literal, context, note]
        return out

    def signal(self, operand, want_true, context, note):
        """A net carrying an operand (net, inverted) in the polarity wanted."""
        net, inverted = operand
        if inverted == (not want_true):
            return net
        if inverted and not want_true:
            return net
        return self.gate("INV", [net], context, f"inverse of {note}")

    def realize(self, expression, context, note):
        """A net for an expression of operands: ('op', net, inverted), ('and'|'or', a, b), ('not', a)."""
        net, inverted = self.realize_polar(expression, context, note)
        if inverted:
            return self.gate("INV", [net], context, note)
        return net

    def realize_polar(self, expression, context, note):
        kind = expression[0]
        if kind == "op":
            return expression[1], expression[2]
        if kind == "not":
            net, inverted = self.realize_polar(expression[1], context, note)
            return net, not inverted
        a_net, a_inv = self.realize_polar(expression[1], context, note)
        b_net, b_inv = self.realize_polar(expression[2], context, note)
        if kind == "and":
            if not a_inv and not b_inv:
                return self.gate("AND2", [a_net, b_net], context, note), False
            if a_inv and b_inv:
                return self.gate("NOR2", [a_net, b_net], context, note), False
            if a_inv:
                a_net = self.gate("INV", [a_net], context, note)
            else:
                b_net = self.gate("INV", [b_net], context, note)
            return self.gate("AND2", [a_net, b_net], context, note), False
        if kind == "or":
            if not a_inv and not b_inv:
                return self.gate("OR2", [a_net, b_net], context, note), False
            if a_inv and b_inv:
                return self.gate("NAND2", [a_net, b_net], context, note), False
            if a_inv:
                a_net = self.gate("INV", [a_net], context, note)
            else:
                b_net = self.gate("INV", [b_net], context, note)
            return self.gate("OR2", [a_net, b_net], context, note), False
        raise ValueError(kind)

    def expression_literal(self, expression):
        kind = expression[0]
        if kind == "op":
            return self.lit(expression[1]) ^ (1 if expression[2] else 0)
        if kind == "not":
            return self.expression_literal(expression[1]) ^ 1
        a = self.expression_literal(expression[1])
        b = self.expression_literal(expression[2])
        return self.aig.conj(a, b) if kind == "and" else self.aig.disj(a, b)

    def apply_point(self, g, p, form, term_expression, context, what, clone=None):
        """The pin g/p reads its old net through one new gate with the term; or, with a clone
        (gate, input), reads a copy of the gate that drives it, whose input takes the term."""
        if clone is not None:
            h, q = clone
            master, pins = self.final.insts[h]
            out = self.apply_point(h, q, form, term_expression, context, what, None)
            # apply_point put h's pin on the new net; the copy takes it instead, and h keeps its own.
            self.load_moves.pop()
            del self.overrides[(h, q)]
            self._version += 1
            name = self.new_name(f"eco_c{context}")
            new_pins = {}
            out_net = self.new_name(f"eco_c{context}_n")
            self.nets.append(out_net)
            for pin_name, net in pins.items():
                direction = self.dirs[master].get(pin_name)
                if direction == "INPUT":
                    new_pins[pin_name] = out if pin_name == q else net
                elif direction == "OUTPUT":
                    new_pins[pin_name] = out_net
            values = {pn: self.lit(n) for pn, n in new_pins.items() if self.dirs[master].get(pn) == "INPUT"}
            out_pin = [pn for pn in new_pins if self.dirs[master].get(pn) == "OUTPUT"][0]
            literal = self.aig.evaluate(self.functions[master][out_pin], values)
            self.literal_of[out_net] = literal
            self.cells[name] = ["COPY:" + master, new_pins, literal, context, f"copy of {h} for {what}"]
            self.load_moves.append((g, p, out_net))
            self.overrides[(g, p)] = literal
            self._version += 1
            return out_net
        old = self.final.insts[g][1][p] if g in self.final.insts else None
        term_net, term_inv = self.realize_polar(term_expression, context, f"term of {what}")
        inv = term_inv ^ form[1]
        if form[0] == "and":
            family = "AND2" if not inv else None
        else:
            family = "OR2" if not inv else None
        if family is None:
            term_net = self.gate("INV", [term_net], context, f"term of {what}")
            family = "AND2" if form[0] == "and" else "OR2"
        out = self.gate(family, [old, term_net], context, what)
        term_value = self.expression_literal(term_expression) ^ (1 if form[1] else 0)
        want = self.aig.conj(self.lit(old), term_value) if form[0] == "and" else self.aig.disj(self.lit(old), term_value)
        if self.sim.sig(self.lit(out)) != self.sim.sig(want):
            raise Fail(f"context {context}: the new gate at {g}/{p} for {what} does not give its form")
        self.load_moves.append((g, p, out))
        self.overrides[(g, p)] = self.lit(out)
        self._version += 1
        return out


    # PROBES AND REGISTERS
    def kept_select(self, context):
        """The kept net gpa_wide of a context and whether it carries has_result's complement, or
        None where the final netlist has no such net with that function."""
        net = f"u_walk.g_ctx[{context}].gpa_wide"
        if net not in self.fl.literal:
            return None
        has = self.sim.sig(self.probe_literal(context, "p_has_result"))
        sig = self.sim.sig(self.fl.literal[net])
        if sig == has:
            return (net, False)
        if sig == has ^ self.sim.mask:
            return (net, True)
        return None

    def probe_literal(self, context, name):
        net = f"u_walk.g_ctx[{context}].{name}"
        if net not in self.pl.literal and name in KEPT_PROBES:
            net = KEPT_PROBES[name].format(context=context)
        if net not in self.pl.literal:
            raise Fail(f"probe {net} is not in the probe netlist")
        return self.pl.literal[net]

    def register_literal(self, key, pin="QN"):
        name = f"{key}/{pin}"
        if name not in self.aig.inputs:
            raise Fail(f"register {key} is not an input of the netlists' logic")
        return self.aig.inputs[name]

    def endpoint(self, key, pin="D"):
        if key not in self.final_points:
            raise Fail(f"register {key} is not in the final netlist")
        return (self.final_points[key], pin)

    def record(self, context, what, g, p, form, depth, clone=None):
        term = ("x & " if form[0] == "and" else "x | ") + ("~term" if form[1] else "term")
        net = self.final.insts[g][1][p]
        where = f", through a copy of {clone[0]} with the term at its {clone[1]}" if clone else ""
        self.points.append(f"{context}\t{what}\t{g}/{p}\tnet {net}, depth {depth}, {term}{where}")

    def rectify_driver(self, net, inverted, not_r, context, note):
        """The gate that drives a net now drives a new net, and a new gate gives the net its new
        function: x & ~restart, or x | restart where the net carries the complement."""
        driver = self.final.driver[net]
        old = self.new_name(f"eco_c{context}_was")
        self.nets.append(old)
        self.literal_of[old] = self.lit(net)
        self.driver_moves.append((driver[0], driver[1], old))
        if inverted:
            r_net = self.gate("INV", [not_r], context, "restart")
            family, inputs = "OR2", [old, r_net]
        else:
            family, inputs = "AND2", [old, not_r]
        name = self.new_name(f"eco_c{context}")
        pins = dict(zip(PINS[family], inputs))
        pins[OUTPUT] = net
        values = {p: self.lit(n) for p, n in zip(PINS[family], inputs)}
        literal = self.aig.evaluate(self.functions[CELL[family]][OUTPUT], values)
        self.cells[name] = [family, pins, literal, context, note]
        for load, pin in self.final.loads.get(net, []):
            self.overrides[(load, pin)] = literal
            self._version += 1
        self.points.append(f"{context}\t{note}\t{driver[0]}/{driver[1]}\tnet {net} ({'complement' if inverted else 'true'}), "
                           f"{len(self.final.loads.get(net, []))} loads")

    # THE WHOLE PATCH
    def run(self):
        aig = self.aig
        contexts = list(range(CONTEXTS))
        restart_keys = [f"u_walk.g_ctx[{c}].restart" for c in contexts]
        if sorted(restart_keys) != self.new_keys:
            raise Fail(f"the ECO netlist's new registers are {self.new_keys[:5]}, not the {CONTEXTS} restart flops")
        test_mode = aig.input("port:test_mode")
        rst = aig.disj(aig.conj(test_mode, aig.input("port:core_rst_n")),
                       aig.conj(test_mode ^ 1, self.register_literal("u_core_reset.reset_stage_timed") ^ 1))

        # OPERANDS, by function
        # kill_gpa is the invalidation unit's register head_gpa.
        self.kill_gpa = self.register_literal("u_inv.head_gpa") ^ 1
        requests = {("rst",): rst, ("kill_gpa",): self.kill_gpa}
        names = ("killed", "pend", "final_page", "gsize[0]", "gsize[1]", "state[0]", "state[1]", "state[2]")
        for c in contexts:
            for name in names:
                requests[(c, name)] = self.register_literal(f"u_walk.g_ctx[{c}].{name}") ^ 1
            for name in ("p_fr", "p_root_en", "p_fg", "p_start", "p_has_result", "p_hold", "p_fdh", "p_fdc",
                         "p_s2_host", "p_gsize1"):
                requests[(c, name)] = self.probe_literal(c, name)
        # fill_done and fill_done_ctx, which every context decodes.
        # (registers of u_fill).
        requests[("fill_done",)] = self.register_literal("u_fill.done") ^ 1
        for bit in range(5):
            requests[("fill_done_ctx", bit)] = self.register_literal(f"u_fill.done_ctx[{bit}]") ^ 1
        found = self.find(requests, "operands")
        for name in OPTIONAL:
            print(f"eco_rectify: {name} found in {sum(1 for c in contexts if (c, name) in found)} of {CONTEXTS} contexts")
        missing = [key for key in requests if key not in found and key[-1] not in OPTIONAL]
        if missing:
            raise Fail(f"signals not found in the final netlist: {missing[:8]}")
        for key in (("rst",), ("kill_gpa",)):
            self.points.append(f"all\t{key[0]}\t{found[key][0]}\t{'complement' if found[key][1] else 'true'}")
        kg = ("op",) + found[("kill_gpa",)]
        self.kg_op = found[("kill_gpa",)]
        self.killed_op = {c: found[(c, "killed")] for c in contexts}
        rst_op = ("op",) + found[("rst",)]
        self.found_rst = found[("rst",)]

        # RESTART FLOPS: their QN nets now; the flops are placed below.
        not_r = {}
        for c in contexts:
            qn = self.new_name(f"eco_c{c}_restart_n")
            self.nets.append(qn)
            self.literal_of[qn] = self.register_literal(restart_keys[c])
            not_r[c] = qn
        self.restart_qn = not_r

        # 1. Finish requests, first for every context: the grant of one reads those of the others.
        #    Synthesis may have kept more than one net of a finish request (or its complement)
        #    for different loads: each that still carries the old function once the first is
        #    gated is gated at its own driver too.
        copies = {}
        pairs = []
        for c in contexts:
            literal = self.probe_literal(c, "p_fr")
            signature = self.sim.sig(literal)
            for inverted, key in ((False, signature), (True, signature ^ self.sim.mask)):
                for net in self.index.get(key, []):
                    if net == found[(c, "p_fr")][0]:
                        continue
                    value = self.fl.literal[net] ^ (1 if inverted else 0)
                    pairs.append((c, net, inverted, self.aig.xor(value, literal)))
        proved = self.prove([pair[3] for pair in pairs], "finish_request_copies") if pairs else set()
        for index, (c, net, inverted, _) in enumerate(pairs):
            if index in proved:
                copies.setdefault(c, []).append((net, inverted))
        for c in contexts:
            net, inverted = found[(c, "p_fr")]
            old = self.fl.literal[net] ^ (1 if inverted else 0)
            self.rectify_driver(net, inverted, not_r[c], c, "finish request gated by ~restart")
        for c in contexts:
            old = self.probe_literal(c, "p_fr")
            for net, inverted in sorted(copies.get(c, [])):
                if self.sim.sig(self.lit(net) ^ (1 if inverted else 0)) == self.sim.sig(old):
                    self.rectify_driver(net, inverted, not_r[c], c, "finish request (a copy) gated by ~restart")

        self.restart = {}
        for c in (self.only if self.only is not None else contexts):
            ctx = f"u_walk.g_ctx[{c}]"
            op = {name: ("op",) + found[(c, name)] for name in names + ("p_root_en",)}
            nr = ("op", not_r[c], False)
            r = ("not", nr)
            s0, s1, s2 = op["state[0]"], op["state[1]"], op["state[2]"]
            state_s2 = ("and", ("and", s0, s1), ("not", s2))
            state_host = ("and", ("and", ("not", s0), ("not", s1)), s2)
            gsize1 = ("and", op["gsize[0]"], ("not", op["gsize[1]"]))
            if (c, "p_gsize1") in found:
                gsize1 = ("op",) + found[(c, "p_gsize1")]
            s2_host = ("or", state_s2, state_host)
            if (c, "p_s2_host") in found:
                s2_host = ("op",) + found[(c, "p_s2_host")]
            g2 = ("and", ("and", op["final_page"], gsize1), s2_host)
            killed_d = self.endpoint(f"{ctx}.killed")
            fixed = {self.endpoint(f"{ctx}.{n}") for n in ("killed", "state[0]", "state[1]", "state[2]", "final_page")}

            # 2. The keep mask of guest-physical bits [20:12] also opens on guest_2mb.
            g2_net = self.realize(g2, c, "guest_2mb")
            g2_op = ("op", g2_net, False)
            goal = self.target(*killed_d, self.el0)
            # The base RTL keeps the mask's select as a net of its own, gpa_wide: where the final
            # netlist still has it, the pins on it take the term.
            kept = self.kept_select(c)
            found_point = None
            if kept is None:
                try:
                    found_point = self.search(c, "keep mask", killed_d, goal, self.lit(g2_net), [("or", False), ("and", True)], set())
                except Fail:
                    found_point = None
            if found_point:
                depth, g, p, form, _, clone = found_point
                self.apply_point(g, p, form, g2_op, c, "keep mask [20:12] or guest_2mb", clone)
                self.record(c, "keep mask [20:12]", g, p, form, depth, clone)
            else:
                # The base split the mask's terms: each of its pins on has_result reads has_result | guest_2mb.
                hr_net, hr_inv = kept if kept else found[(c, "p_has_result")]
                form = ("or", False) if not hr_inv else ("and", True)
                pins = self.search_net(c, "keep mask", killed_d, goal, hr_net, self.lit(g2_net), form)
                g2_used = g2_op
                term_net, term_inv = self.realize_polar(g2_used, c, "term of keep mask")
                if term_inv:
                    term_net = self.gate("INV", [term_net], c, "term of keep mask")
                out = self.gate("AND2" if form[0] == "and" else "OR2", [hr_net, term_net], c,
                                "keep mask [20:12] or guest_2mb")
                for g, p in pins:
                    self.load_moves.append((g, p, out))
                    self.overrides[(g, p)] = self.lit(out)
                    self._version += 1
                self.points.append(f"{c}\tkeep mask [20:12]\t{' '.join(f'{g}/{p}' for g, p in pins)}\t"
                                   f"pins on has_result ({hr_net}) read has_result | guest_2mb")

            # 3. final_page's next state is cleared as the domain table entry returns.
            fp_d = self.endpoint(f"{ctx}.final_page")
            goal = self.target(*fp_d, self.el0)
            root = op["p_root_en"]
            depth, g, p, form, _, clone = self.search(c, "final_page", fp_d, goal, self.expression_literal(root),
                                               [("and", True), ("or", False)], set())
            self.apply_point(g, p, form, root, c, "final_page cleared in S_TABLE", clone)
            self.record(c, "final_page next state", g, p, form, depth, clone)

            # 4. killed's hold term: a restarting walk whose read has returned is no longer killed.
            #    Judged where the kill term is still the base's: not (killed & restart & ~kill_gpa).
            term_k = ("and", r, ("not", kg))
            hold = ("or", nr, op["pend"])
            goal_full = self.target(*killed_d, self.el)
            killed_lit = self.register_literal(f"{ctx}.killed") ^ 1
            care = aig.conj(killed_lit, self.expression_literal(term_k)) ^ 1
            depth, g, p, form, _, clone = self.search(c, "hold term", killed_d, goal_full, self.expression_literal(hold),
                                               [("and", False), ("or", True)], set(), care=care)
            self.apply_point(g, p, form, hold, c, "killed held unless restart & ~pend", clone)
            self.record(c, "hold term of killed", g, p, form, depth, clone)

            # 5. The kill term: a restarting walk is also killed by domain or IOVA range. Where the
            #    base has the match without killed's term, that net takes (~killed | restart & ~kill_gpa);
            #    else ~killed's pin takes | restart & ~kill_gpa.
            alive = ("or", ("not", op["killed"]), term_k)
            # Where a pin of killed's cone reads the old kill_here (with the new keep mask), or the
            # match without killed, the kill term is searched for at or below that pin, with the
            # new kill_here as its goal: the restart flop then reads that net.
            self.kill_pin = None
            pre, new_kill, bare = self.kill_goals(c)
            kill_at = self.kill_pin_of(c, killed_d, pre)
            if kill_at is None:
                kill_at = self.kill_pin_of(c, killed_d, bare)
            if kill_at is not None:
                kg_inst, kg_pin, kg_inv = kill_at
                target_pin = (kg_inst, kg_pin)
                goal_pin = new_kill ^ (1 if kg_inv else 0)
                try:
                    try:
                        depth, g, p, form, _, clone = self.search(c, "kill term", target_pin, goal_pin, self.expression_literal(alive),
                                                                  [("and", False), ("or", True)], {killed_d}, passes=(False,),
                                                                  also=[killed_d + (goal_full,)])
                        self.apply_point(g, p, form, alive, c,
                                         "kill term or restart & ~kill_gpa", clone)
                    except Fail:
                        depth, g, p, form, _, clone = self.search(c, "kill term", target_pin, goal_pin, self.expression_literal(term_k),
                                                                  [("or", False), ("and", True)], {killed_d},
                                                                  also=[killed_d + (goal_full,)])
                        self.apply_point(g, p, form, term_k, c,
                                         "kill term or restart & ~kill_gpa", clone)
                except Fail:
                    kill_at = None
                else:
                    now = self.current(*killed_d)
                    if self.sim.sig(now) != self.sim.sig(goal_full) or (now != goal_full and not self.prove([aig.xor(now, goal_full)], f"killed_{c}")):
                        raise Fail(f"context {c}: the kill term at {g}/{p} leaves killed's input unlike the ECO netlist")
                    moved = [out for inst_, pin_, out in self.load_moves if (inst_, pin_) == target_pin]
                    kill_net = moved[-1] if moved else self.final.insts[kg_inst][1][kg_pin]
                    value = self.lit(kill_net) ^ (1 if kg_inv else 0)
                    if value != new_kill and not self.prove([aig.xor(value, new_kill)], f"kill_here_{c}"):
                        raise Fail(f"context {c}: {kill_net} does not carry the new kill_here")
                    self.kill_pin = (kill_net, kg_inv)
                    self.points.append(f"{c}\tkill_here\t{kg_inst}/{kg_pin}\tnet {kill_net} "
                                       f"({'complement' if kg_inv else 'true'}), read by the restart flop's next state")
            if kill_at is None:
                try:
                    depth, g, p, form, _, clone = self.search(c, "kill term", killed_d, goal_full, self.expression_literal(alive),
                                                              [("and", False)], set(), passes=(False,))
                    self.apply_point(g, p, form, alive, c, "kill term or restart & ~kill_gpa", clone)
                except Fail:
                    depth, g, p, form, _, clone = self.search(c, "kill term", killed_d, goal_full, self.expression_literal(term_k),
                                                              [("or", False), ("and", True)], set())
                    self.apply_point(g, p, form, term_k, c, "kill term or restart & ~kill_gpa", clone)
            self.record(c, "kill term", g, p, form, depth, clone)
            kill_gate = g

            # 6. The restart arm of the state: to S_TABLE (001) on restart & ~pend, unless a finish
            #    grant, a fill's end or a start overrides it. The arm goes in below those overrides
            #    where the base has such a point, else at the register's input with them in its term.
            arm = ("and", r, ("not", op["pend"]))
            decode = ("op",) + found[("fill_done",)]
            for bit in range(5):
                line = ("op",) + found[("fill_done_ctx", bit)]
                decode = ("and", decode, line if (c >> bit) & 1 else ("not", line))
            if (c, "p_fdc") in found:
                decode = ("op",) + found[(c, "p_fdc")]
            fill_done_here = ("and", decode, ("and", ("and", s0, s1), s2))
            if (c, "p_fdh") in found:
                fill_done_here = ("op",) + found[(c, "p_fdh")]
            # The term goes without the finish grant: the grant reads the finish request, which
            # ~restart now gates, so it is low whenever the arm is taken. The grant is the latest
            # signal of the state's cone, and with it in the term the arm waited for it (eco-10).
            # The search's proof decides.
            overrides = None
            if (c, "p_start") in found:
                overrides = ("or", ("op",) + found[(c, "p_start")], fill_done_here)
            arm_net = full_net = hold_net = None
            for bit, forms in ((0, [("or", False), ("and", True)]), (1, [("and", True), ("or", False)]),
                               (2, [("and", True), ("or", False)])):
                sd = self.endpoint(f"{ctx}.state[{bit}]")
                goal = self.target(*sd, self.el)
                try:
                    if arm_net is None:
                        arm_net = self.realize(arm, c, "restart & ~pend")
                    term_net = arm_net
                    depth, g, p, form, _, clone = self.search(c, f"state[{bit}]", sd, goal, self.lit(arm_net), forms, set())
                except Fail:
                    # The base's own net of no override (the probe p_hold), where it has one, first.
                    if hold_net is None and (c, "p_hold") in found:
                        hold = ("op",) + found[(c, "p_hold")]
                        hold_net = self.realize(("and", rst_op, ("and", arm, hold)), c, "rst & restart & ~pend & no override")
                    try:
                        if hold_net is None:
                            raise Fail("no net of no override")
                        term_net = hold_net
                        depth, g, p, form, _, clone = self.search(c, f"state[{bit}] with the base's hold", sd, goal,
                                                                   self.lit(hold_net), forms, set())
                    except Fail:
                        if overrides is None:
                            raise Fail(f"context {c}: the restart arm needs the walk's start, which is not found")
                        if full_net is None:
                            full_net = self.realize(("and", rst_op, ("and", arm, ("not", overrides))), c,
                                                    "rst & restart & ~pend & no override")
                        term_net = full_net
                        depth, g, p, form, _, clone = self.search(c, f"state[{bit}] with overrides", sd, goal,
                                                                   self.lit(full_net), forms, set())
                term_op = ("op", term_net, False)
                self.apply_point(g, p, form, term_op, c,
                                 f"restart arm of state[{bit}]", clone)
                self.record(c, f"restart arm of state[{bit}]", g, p, form, depth, clone)

            # 7. The restart flop's next state: rst & (kill_here ? kill_gpa & guest_2mb : restart & pend).
            if self.kill_pin is not None:
                kill_net, kill_inv = self.kill_pin
            else:
                kill_net, kill_inv = self.kill_here_net(c, kill_gate, killed_d)
            k = ("op", kill_net, kill_inv)
            nxt = ("and", rst_op, ("or", ("and", k, ("and", kg, g2_op)), ("and", ("not", k), ("and", r, op["pend"]))))
            d_net = self.realize(nxt, c, "restart next state")
            self.restart[c] = (restart_keys[c], not_r[c], d_net)
            self.points.append(f"{c}\trestart next state\t{restart_keys[c]}/D\tkill_here from net {kill_net}")
            print(f"eco_rectify: context {c}: {sum(1 for cell in self.cells.values() if cell[3] == c)} gates")
        if self.only is None:
            self.rectify_rest()

    def differing(self):
        """Endpoint pins behind the patch whose function differs from the ECO netlist's, by simulation."""
        gates = self.base_affected()
        memo = self._cache[2]
        reached = self.endpoints_reached(gates, [pin for pin in self.overrides
                                                 if self.kind_of(pin[0]) in ("register", "gate", "macro")])
        wrong = []
        for inst, pin in sorted(reached):
            if inst == "port":
                goal = self.el.literal.get(pin)
                value = self.relit(pin, self.overrides, gates, memo)
            else:
                goal = self.target(inst, pin, self.el)
                value = self.pin_literal(inst, pin, self.overrides, gates, memo)
            if goal is not None and self.sim.sig(value) != self.sim.sig(goal):
                wrong.append((inst, pin, goal, value))
        return wrong

    def rectify_rest(self):
        """Registers outside the walk contexts whose next state changed in terms of the base's
        nets: their logic reads a finish request's function inside merged gates, not through
        the gated net. Each takes ~restart of the context that the difference shows, at the
        nearest pin of its cone that gives its ECO function; the others that differ may change
        along with it, no other endpoint may."""
        for _ in range(64):
            wrong = self.differing()
            if not wrong:
                return
            inst, pin, goal, value = wrong[0]
            diff = self.sim.sig(goal) ^ self.sim.sig(value)
            best = None
            for c, qn in self.restart_qn.items():
                r_sig = self.sim.sig(self.literal_of[qn] ^ 1)
                if diff & r_sig == diff:
                    best = c
                    break
            if best is None:
                raise Fail(f"{inst}/{pin} differs from the ECO netlist where no one restart flop is set")
            fixed = {(i, p) for i, p, _, _ in wrong}
            term = self.literal_of[self.restart_qn[best]]
            g, p, form, before, after = self.greedy_point(best, wrong)
            self.apply_point(g, p, form, ("op", self.restart_qn[best], False), best,
                             f"the finish request's function gated by ~restart", None)
            self.record(best, "finish request's function outside its net", g, p, form, 0, None)
            print(f"eco_rectify: {len(wrong)} endpoints differ (walk context {best}, {before} patterns); "
                  f"~restart at {g}/{p} leaves {after}")
        raise Fail("endpoints outside the contexts still differ after 64 changes")

    def greedy_point(self, context, wrong):
        """The pin that most lessens how far the differing endpoints are from the ECO netlist when
        it reads x & ~restart (or x | restart), with no other endpoint changing by simulation:
        among the pins that both read the context's state and feed a differing endpoint. The
        whole patch is proved at the end."""
        mask = self.sim.mask
        goals = {(i, p): self.sim.sig(goal) for i, p, goal, _ in wrong}
        start = sum(bin(self.sim.sig(value) ^ goals[(i, p)]).count("1") for i, p, _, value in wrong)
        # Logic behind the context's state registers.
        sources = set()
        for bit in range(3):
            key = f"u_walk.g_ctx[{context}].state[{bit}]"
            for out in self.outs(self.final, self.final_points[key]).values():
                sources.add(out)
        ahead = set()
        queue = [load for net in sources for load, _ in self.final.loads.get(net, [])]
        while queue:
            inst = queue.pop()
            if inst in ahead or self.kind_of(inst) != "logic":
                continue
            ahead.add(inst)
            queue.extend(self.fanout_of(inst))
        candidates = []
        seen = set()
        self.search_depth, self.search_pins = REST_DEPTH, REST_PINS
        try:
            for inst, pin, _, _ in wrong:
                for depth, g, p in self.cone_pins(inst, pin):
                    if (g, p) in seen or (g, p) in self.overrides or g not in ahead:
                        continue
                    seen.add((g, p))
                    candidates.append((g, p))
        finally:
            self.search_depth, self.search_pins = SEARCH_DEPTH, SEARCH_PINS
        term = self.literal_of[self.restart_qn[context]]
        base_gates = self.base_affected()
        base_memo = {}
        before_cache = {}
        best = None
        for g, p in candidates:
            x = self.pin_literal(g, p, self.overrides, base_gates, base_memo)
            own = self.affected({(g, p): 0})
            reached = self.endpoints_reached(own, [])
            for form in (("and", False), ("or", True)):
                a = term ^ (1 if form[1] else 0)
                new = self.aig.conj(x, a) if form[0] == "and" else self.aig.disj(x, a)
                trial = dict(self.overrides)
                trial[(g, p)] = new
                gates = base_gates | own
                memo = {}
                ok = True
                remaining = start
                for e_inst, e_pin in reached:
                    if e_inst == "port":
                        after = self.relit(e_pin, trial, gates, memo)
                    else:
                        after = self.pin_literal(e_inst, e_pin, trial, gates, memo)
                    if (e_inst, e_pin) in goals:
                        old_bits = bin(self.sim.sig(self.current(e_inst, e_pin)) ^ goals[(e_inst, e_pin)]).count("1") \
                            if (e_inst, e_pin) not in before_cache else before_cache[(e_inst, e_pin)]
                        before_cache[(e_inst, e_pin)] = old_bits
                        remaining += bin(self.sim.sig(after) ^ goals[(e_inst, e_pin)]).count("1") - old_bits
                        continue
                    if (e_inst, e_pin) not in before_cache:
                        before_cache[(e_inst, e_pin)] = self.sim.sig(
                            self.relit(e_pin, self.overrides, base_gates, base_memo) if e_inst == "port"
                            else self.pin_literal(e_inst, e_pin, self.overrides, base_gates, base_memo))
                    if self.sim.sig(after) != before_cache[(e_inst, e_pin)]:
                        ok = False
                        break
                if ok and remaining < start and (best is None or remaining < best[4]):
                    best = (g, p, form, start, remaining)
        if best is None:
            raise Fail(f"context {context}: no pin lessens the difference of {len(wrong)} endpoints "
                       f"({len(candidates)} pins tried)")
        return best

    def kill_goals(self, context):
        """The old kill_here with the new keep mask, and the new kill_here, from the probes."""
        c = context
        pl = lambda name: self.probe_literal(c, name)
        aig = self.aig
        g2 = self.lit(self.g2_of(c))
        lo_ok = aig.disj(aig.disj(pl("p_has_result"), g2), pl("p_gpa_lo"))
        gpa = aig.conj(aig.conj(self.kill_gpa, pl("p_gpa_exposed")), aig.conj(pl("p_gpa_hi"), lo_ok))
        bare = aig.conj(pl("p_p"), aig.conj(pl("p_dom_eq"), aig.disj(pl("p_m0"), gpa)))
        killed = self.register_literal(f"u_walk.g_ctx[{c}].killed") ^ 1
        restart = self.register_literal(f"u_walk.g_ctx[{c}].restart") ^ 1
        alive = aig.disj(killed ^ 1, aig.conj(restart, self.kill_gpa ^ 1))
        return aig.conj(bare, killed ^ 1), aig.conj(bare, alive), bare

    def kill_pin_of(self, context, killed_d, pre):
        """The nearest pin of killed's cone whose net carries a function (the old kill_here with
        the new keep mask, or the match without killed), proved: (inst, pin, inverted), or None."""
        pre_sig = self.sim.sig(pre)
        options = []
        for depth, g, p in self.cone_pins(*killed_d):
            if (g, p) in self.overrides:
                continue
            value = self.lit(self.final.insts[g][1][p])
            for inverted in (False, True):
                if self.sim.sig(value ^ inverted) == pre_sig:
                    options.append((g, p, inverted, self.aig.xor(value ^ inverted, pre)))
        for g, p, inverted, miter in options[:8]:
            if self.prove([miter], f"kill_pin_{context}"):
                return (g, p, inverted)
        return None

    def kill_here_net(self, context, kill_gate, killed_d):
        """The net that carries the new kill_here: at the output of the gate that took the kill
        term, or further down the cone of killed's input, proved equal to the new kill_here
        built from the probes."""
        c = context
        pl = lambda name: self.probe_literal(c, name)
        aig = self.aig
        g2 = self.lit(self.g2_of(c))
        lo_ok = aig.disj(aig.disj(pl("p_has_result"), g2), pl("p_gpa_lo"))
        gpa = aig.conj(aig.conj(self.kill_gpa, pl("p_gpa_exposed")), aig.conj(pl("p_gpa_hi"), lo_ok))
        match = aig.conj(pl("p_dom_eq"), aig.disj(pl("p_m0") , gpa))
        killed = self.register_literal(f"u_walk.g_ctx[{c}].killed") ^ 1
        restart = self.register_literal(f"u_walk.g_ctx[{c}].restart") ^ 1
        alive = aig.disj(killed ^ 1, aig.conj(restart, self.kill_gpa ^ 1))
        goal = aig.conj(aig.conj(pl("p_p"), match), alive)
        goal_sig = self.sim.sig(goal)
        candidates = []
        for depth, g, p in self.cone_pins(*killed_d):
            net = self.final.insts[g][1][p] if (g, p) not in self.overrides else None
            if net is None:
                continue
            value = self.lit(net)
            if self.sim.sig(value) == goal_sig:
                candidates.append((net, False, aig.xor(value, goal)))
            elif self.sim.sig(value ^ 1) == goal_sig:
                candidates.append((net, True, aig.xor(value ^ 1, goal)))
        for net, inverted, miter in candidates[:8]:
            if self.prove([miter], f"kill_here_{c}"):
                return (net, inverted)
        # A net of the cone that gives the new kill_here once ANDed with (~killed | restart & ~kill_gpa):
        # the kill term's own net where it went in below the killed term, or the match without it.
        alive_sig = self.sim.sig(alive)
        gated = []
        for depth, g, p in self.cone_pins(*killed_d):
            if (g, p) in self.overrides:
                continue
            net = self.final.insts[g][1][p]
            value = self.lit(net)
            for inverted in (False, True):
                if self.sim.sig(value ^ inverted) & alive_sig == goal_sig:
                    gated.append((net, inverted, aig.xor(aig.conj(value ^ inverted, alive), goal)))
        for net, inverted, miter in gated[:8]:
            if self.prove([miter], f"kill_gated_{c}"):
                nr = ("op", self.restart_qn[c], False)
                alive_expr = ("or", ("not", ("op",) + self.killed_op[c]), ("and", ("not", nr), ("not", ("op",) + self.kg_op)))
                out = self.realize(("and", ("op", net, inverted), alive_expr), c, "kill_here from a net of the kill term")
                self.points.append(f"{c}\tkill_here\t{net}\t({'complement' if inverted else 'true'}) & "
                                   "(~killed | restart & ~kill_gpa) in new gates")
                return (out, False)
        # A net that carries the kill term's match without its killed term: the new kill_here is
        # that net & (~killed | restart & ~kill_gpa), in new gates.
        bare = aig.conj(pl("p_p"), match)
        bare_sig = self.sim.sig(bare)
        options = []
        for depth, g, p in self.cone_pins(*killed_d):
            if (g, p) in self.overrides:
                continue
            net = self.final.insts[g][1][p]
            value = self.lit(net)
            for inverted in (False, True):
                if self.sim.sig(value ^ inverted) == bare_sig:
                    options.append((net, inverted, aig.xor(value ^ inverted, bare)))
        for net, inverted, miter in options[:8]:
            if self.prove([miter], f"kill_match_{c}"):
                nr = ("op", self.restart_qn[c], False)
                alive_expr = ("or", ("not", ("op",) + self.killed_op[c]), ("and", ("not", nr), ("not", ("op",) + self.kg_op)))
                out = self.realize(("and", ("op", net, inverted), alive_expr), c, "kill_here from the match and killed")
                self.points.append(f"{c}\tkill_here\t{net}\tthe match without killed ({'complement' if inverted else 'true'}), "
                                   "and new gates for (~killed | restart & ~kill_gpa)")
                return (out, False)
        # A product of two or three pins of one gate near killed's input (the pins as they read
        # now) that carries the new kill_here, alone or with the reset's term, which the restart
        # flop's next state has as well.
        import itertools
        rst = self.lit(self.found_rst[0]) ^ (1 if self.found_rst[1] else 0)
        targets = {goal_sig: goal, self.sim.sig(aig.conj(rst, goal)): aig.conj(rst, goal)}
        seen = set()
        products = []
        gates_now = self.base_affected()
        for depth, g, p in self.cone_pins(*killed_d):
            if depth > 4 or g in seen or self.kind_of(g) != "logic":
                continue
            seen.add(g)
            pins = []
            for pin in self.ins(self.final, g):
                moved = [out for inst_, pin_, out in self.load_moves if (inst_, pin_) == (g, pin)]
                net = moved[-1] if moved else self.final.insts[g][1][pin]
                value = self.pin_literal(g, pin, self.overrides, gates_now, {})
                pins.append((net, value, self.sim.sig(value)))
            for size in (2, 3):
                for group in itertools.combinations(pins, size):
                    for flips in itertools.product((0, 1), repeat=size):
                        sig = self.sim.mask
                        for (net, value, vsig), flip in zip(group, flips):
                            sig &= vsig ^ (self.sim.mask if flip else 0)
                        if sig in targets:
                            literal = 1
                            for (net, value, vsig), flip in zip(group, flips):
                                literal = aig.conj(literal, value ^ flip)
                            products.append(([(net, bool(flip)) for (net, _, _), flip in zip(group, flips)],
                                             aig.xor(literal, targets[sig]), g))
        for operands, miter, g in products[:8]:
            if self.prove([miter], f"kill_product_{c}"):
                expression = ("op", operands[0][0], operands[0][1])
                for net, inverted in operands[1:]:
                    expression = ("and", expression, ("op", net, inverted))
                out = self.realize(expression, c, "kill_here as a product of pins")
                self.points.append(f"{c}\tkill_here\t{g}\tthe product of its inputs "
                                   + " & ".join(("~" if inv else "") + net for net, inv in operands))
                return (out, False)
        # The new gate of the kill term itself.
        for name, cell in self.cells.items():
            if cell[3] == c and cell[4] == "kill term or restart & ~kill_gpa":
                out = cell[1][OUTPUT]
                if self.sim.sig(self.lit(out)) == goal_sig and self.prove([aig.xor(self.lit(out), goal)], f"kill_here_{c}"):
                    return (out, False)
        raise Fail(f"context {c}: no net carries the new kill_here ({len(candidates)} candidates)")

    def g2_of(self, context):
        for name, cell in self.cells.items():
            if cell[3] == context and cell[4] == "guest_2mb":
                last = cell[1][OUTPUT]
        return last


    # PLACES, SPARES AND CLOCKS
    def components(self, path):
        """Name, master and origin in um of each placed component of the DEF."""
        found = {}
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
                        found[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        return found

    def prune(self):
        """New gates that nothing reads go."""
        while True:
            read = set()
            for cell in self.cells.values():
                master = cell[0]
                for pin, net in cell[1].items():
                    if pin != OUTPUT or master.startswith("COPY:"):
                        read.add(net)
            for _, _, net in self.load_moves:
                read.add(net)
            for c, (key, qn, d_net) in self.restart.items():
                read.add(d_net)
            dead = [name for name, cell in self.cells.items()
                    if not cell[0].startswith("COPY:") and cell[1][OUTPUT] not in read
                    and cell[1][OUTPUT] not in self.final.driver]
            if not dead:
                return
            for name in dead:
                out = self.cells.pop(name)[1][OUTPUT]
                if out in self.nets:
                    self.nets.remove(out)

    def master_of(self, cell):
        if cell[0].startswith("MAP:"):
            return cell[0][4:]
        return cell[0][5:] if cell[0].startswith("COPY:") else CELL[cell[0]]

    def output_pin(self, cell):
        master = self.master_of(cell)
        return [p for p in cell[1] if self.dirs[master].get(p) == "OUTPUT"][0]

    def clock_root(self, net):
        """The port behind a clock net through buffers and inverters, or None past a clock gate."""
        for _ in range(64):
            driver = self.final.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return net
            master = self.final.insts[driver[0]][0]
            fam = ep.family(master)
            if not (ep.BUFFER.match(fam) or fam in ("INV", "CKINVDC", "BUF")):
                return None
            net = self.ins(self.final, driver[0])["A"]
        return None

    def place(self):
        comps = self.components(self.def_file)
        ways = [(x, y) for name, (master, x, y) in comps.items() if master == "fakeram_256x128"]
        if len(ways) != 8:
            raise Fail(f"expected 8 splinter-cache ways in the DEF, found {len(ways)}")
        band_bottom = min(y for x, y in ways)
        band_left = min(x for x, y in ways)
        band_right = max(x for x, y in ways) + self.way_width
        self.strip = (band_left, band_bottom - STRIP_HEIGHT, band_right, band_bottom)
        # Each context's cells, in columns of the strip at the x of its registers.
        low = band_bottom - STRIP_HEIGHT + 0.6
        rows = int((STRIP_HEIGHT - 1.6) / 1.0)
        location = {}
        by_context = defaultdict(list)
        for name, cell in self.cells.items():
            by_context[cell[3]].append(name)
        self.ctx_flops = defaultdict(list)
        for name in self.final.insts:
            match = re.match(r"u_walk\.g_ctx\[(\d+)\]\.", name)
            if match and self.kind_of(name) == "register":
                self.ctx_flops[int(match.group(1))].append(name)
        self.context_x = {}
        for c, names in sorted(by_context.items()):
            xs = [comps[n][1] for n in self.ctx_flops[c] if n in comps]
            x_c = sum(xs) / len(xs)
            self.context_x[c] = x_c
            names = names + [f"restart:{c}"]
            columns = (len(names) + rows - 1) // rows
            x0 = min(max(x_c - columns * 0.5, band_left + 1.0), band_right - 1.0 - columns * 1.0)
            for index, name in enumerate(names):
                location[name] = (x0 + (index // rows) * 1.0, low + (index % rows) * 1.0)
        self.location = location
        # Spares of the strip take new gates of their function, nearest first.
        free = defaultdict(list)
        for name, (master, x, y) in comps.items():
            match = SPARE.match(name)
            if match and SPARE_KIND[match.group(1)] in ("INV", "NAND2", "NOR2", "AOI21", "AOI22"):
                free[SPARE_KIND[match.group(1)]].append((name, x, y))
        options = []
        for name, cell in self.cells.items():
            kind = ep.family(self.master_of(cell)) if cell[0].startswith("MAP:") else cell[0]
            for spare, x, y in free.get(kind, []):
                options.append((math.dist(location[name], (x, y)), name, spare))
        self.spares = {}
        self.spare_master = {}
        used = set()
        for distance, name, spare in sorted(options):
            if distance <= SPARE_REACH and name not in self.spares and spare not in used:
                self.spares[name] = spare
                self.spare_master[name] = comps[spare][0]
                used.add(spare)
                location[name] = comps[spare][1:]
        # Restart flops: a leaf of core_clk near each, the nearest register's that is not gated.
        self.flop_clock = {}
        candidates = [(name, comps[name][1], comps[name][2]) for name in self.final.insts
                      if self.final.kind(name) == "register" and name in comps
                      and self.clock_root(self.final.insts[name][1].get("CLK")) == "core_clk"]
        for c in self.restart:
            x, y = location[f"restart:{c}"]
            nearest = min(candidates, key=lambda item: math.dist((x, y), item[1:]))
            self.flop_clock[c] = (self.final.insts[nearest[0]][1]["CLK"], nearest[0], math.dist((x, y), nearest[1:]))

    # PROOF
    def prove_all(self):
        """Every endpoint pin and output port against the ECO netlist, by simulation; those the
        patch reaches, and the new flops' inputs, by SAT sweeping."""
        gates = self.affected(self.overrides)
        memo = {}
        reached = self.endpoints_reached(gates, [pin for pin in self.overrides
                                                 if self.final.kind(pin[0]) in ("register", "gate", "macro")])
        miters = []
        names = []
        wrong = []
        for name in self.final.insts:
            if self.final.kind(name) not in ("register", "gate", "macro"):
                continue
            for pin in self.ins(self.final, name):
                goal = self.target(name, pin, self.el)
                if goal is None:
                    continue
                value = self.pin_literal(name, pin, self.overrides, gates, memo)
                if self.sim.sig(value) != self.sim.sig(goal):
                    wrong.append(f"{name}/{pin}")
                elif (name, pin) in reached and value != goal:
                    miters.append(self.aig.xor(value, goal))
                    names.append(f"{name}/{pin}")
        for port in self.final.outputs:
            # The scan outputs are tied low in the synthesized netlists and driven by the chains
            # in the final one; the equivalence check leaves them out too (--without scan_out).
            if port.startswith("scan_out"):
                continue
            goal = self.el.literal.get(port)
            value = self.relit(port, self.overrides, gates, memo)
            if goal is not None and self.sim.sig(value) != self.sim.sig(goal):
                wrong.append(port)
        for c, (key, qn, d_net) in self.restart.items():
            eco_name = self.eco_points[key]
            goal = self.el.of(self.eco.insts[eco_name][1]["D"])
            miters.append(self.aig.xor(self.lit(d_net), goal))
            names.append(f"{key}/D")
        if wrong:
            raise Fail(f"{len(wrong)} endpoints differ from the ECO netlist by simulation, such as {wrong[:4]}")
        proved = self.prove(miters, "patch")
        failed = [names[i] for i in range(len(miters)) if i not in proved]
        if failed:
            raise Fail(f"{len(failed)} endpoints not proved equal to the ECO netlist, such as {failed[:4]}")
        return len(miters)

    # MAPPING
    def cell_output(self, cell):
        if cell[0].startswith(("COPY:", "MAP:")):
            return self.output_pin(cell)
        return OUTPUT

    def cell_function(self, cell):
        """The parsed function of a patch cell's output."""
        master = self.master_of(cell)
        return self.functions[master][self.cell_output(cell)]

    def remap(self, command):
        """The patch's gates, mapped afresh onto the kit's cells for area by the synthesis command
        (tools/synth_patch.tcl), as one combinational block between the base's nets and the nets
        that base pins, the restart flops or the moved drivers' loads read. The mapped block is
        proved equal to the gates it replaces, output by output, on free inputs."""
        produced = {}
        for name, cell in self.cells.items():
            produced[cell[1][self.cell_output(cell)]] = name
        read_outside = {net for _, _, net in self.load_moves}
        read_outside |= {d_net for _, _, d_net in self.restart.values()}
        outputs = sorted(net for net in produced
                         if net in read_outside or net in self.final.driver or net in self.final.loads)
        inputs = set()
        for name, cell in self.cells.items():
            out_pin = self.cell_output(cell)
            for pin, net in cell[1].items():
                if pin != out_pin and net not in produced:
                    inputs.add(net)
        inputs = sorted(inputs)
        # Context of each output: the old cell that drives it.
        context_of = {net: self.cells[produced[net]][3] for net in outputs}
        port = {}
        for index, net in enumerate(inputs):
            port[net] = f"i{index}"
        for index, net in enumerate(outputs):
            port[net] = f"o{index}"
        wire = {}

        def vname(net):
            if net in port:
                return port[net]
            if net not in wire:
                wire[net] = f"w{len(wire)}"
            return wire[net]

        def vexpr(node, pins):
            kind = node[0]
            if kind == "pin":
                return vname(pins[node[1]])
            if kind == "const":
                return "1'b1" if node[1] else "1'b0"
            if kind == "not":
                return "~(" + vexpr(node[1], pins) + ")"
            joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
            return "(" + joint.join(vexpr(term, pins) for term in node[1]) + ")"

        body = []
        for name, cell in self.cells.items():
            out_pin = self.cell_output(cell)
            body.append(f"    assign {vname(cell[1][out_pin])} = {vexpr(self.cell_function(cell), cell[1])};")
        folder = self.folder / "map"
        folder.mkdir(parents=True, exist_ok=True)
        source = folder / "patch_logic.v"
        with open(source, "w") as stream:
            stream.write("// Written by flow/eco_rectify.py: the patch's gates before mapping.\n")
            stream.write("module eco_patch_logic (\n")
            stream.write(",\n".join([f"    input {port[n]}" for n in inputs] + [f"    output {port[n]}" for n in outputs]))
            stream.write("\n);\n")
            for net, name in wire.items():
                stream.write(f"    wire {name};\n")
            stream.write("\n".join(body) + "\nendmodule\n")
        result = subprocess.run(shlex.split(command) + [str(folder), "eco_patch_logic", str(source)],
                                capture_output=True, text=True)
        (folder / "map.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise Fail(f"the mapping of the patch ended with exit {result.returncode}; see {folder / 'map.log'}")
        mapped = ep.Netlist(str(folder / "patch_mapped.v"), self.dirs)
        masters = {m for m, _ in mapped.insts.values()} - set(self.functions)
        if masters:
            self.functions.update(ep.cell_functions(ep.settings()["slow_libs"], masters))
        # Proof: old and new outputs on free inputs.
        free = {net: self.aig.input(f"remap:{net}") for net in inputs}

        def old_literal(net, memo):
            if net in memo:
                return memo[net]
            if net in free:
                return free[net]
            cell = self.cells[produced[net]]
            out_pin = self.cell_output(cell)
            values = {p: old_literal(n, memo) for p, n in cell[1].items() if p != out_pin}
            memo[net] = self.aig.evaluate(self.cell_function(cell), values)
            return memo[net]

        by_port = {v: k for k, v in port.items()}
        new_memo = {}

        def new_literal(vnet):
            if vnet in new_memo:
                return new_memo[vnet]
            if vnet in mapped.inputs:
                return free[by_port[vnet]]
            driver = mapped.driver.get(vnet)
            if driver is None:
                raise Fail(f"mapped patch: net {vnet} has no driver")
            inst, out_pin = driver
            master, pins = mapped.insts[inst]
            values = {p: new_literal(n) for p, n in pins.items() if self.dirs[master].get(p) == "INPUT"}
            new_memo[vnet] = self.aig.evaluate(self.functions[master][out_pin], values)
            return new_memo[vnet]

        memo = {}
        miters = [self.aig.xor(old_literal(net, memo), new_literal(port[net])) for net in outputs]
        proved = self.prove(miters, "remap")
        if len(proved) != len(miters):
            raise Fail(f"the mapped patch differs from its gates at {len(miters) - len(proved)} of {len(outputs)} outputs")
        # An inverter on a base net whose complement the base already carries goes: its loads
        # take that net, where it lies outside the patch's fanout and is proved the complement
        # with the whole patch in place.
        if self.index is None:
            self.build_index()
        behind = self.base_affected()
        taken_over = {}
        pairs = []
        for inst in mapped.order:
            master, pins = mapped.insts[inst]
            if ep.family(master) != "INV" or pins.get("A") not in mapped.inputs or pins.get("Y") in mapped.outputs:
                continue
            net = by_port[pins["A"]]
            if net not in self.fl.literal or net in produced:
                continue
            want = self.lit(net) ^ 1
            options = []
            for other in self.index.get(self.sim.sig(want), []):
                if other == net or other in produced or other not in self.final.driver:
                    continue
                driver = self.final.driver[other][0]
                if driver == "port" or driver in behind or self.kind_of(driver) not in ("logic", "register"):
                    continue
                if self.sim.sig(self.lit(other)) != self.sim.sig(want):
                    continue
                here = self.positions.get(self.final.driver[net][0]) if self.final.driver[net][0] != "port" else None
                there = self.positions.get(driver)
                distance = math.dist(here[:2], there[:2]) if here and there else 1e9
                options.append((distance, other))
            for distance, other in sorted(options)[:3]:
                pairs.append((inst, other, self.aig.xor(self.lit(other), want)))
        if self.control:
            pairs = []
        proved = self.prove([pair[2] for pair in pairs], "complements") if pairs else set()
        for index, (inst, other, _) in enumerate(pairs):
            if index in proved and inst not in taken_over:
                taken_over[inst] = other
        for inst, other in taken_over.items():
            out = mapped.insts[inst][1]["Y"]
            for load, pin in mapped.loads.get(out, []):
                mapped.insts[load][1][pin] = "base:" + other
            del mapped.insts[inst]
            mapped.order.remove(inst)
            del mapped.driver[out]
        if self.resub is not None:
            self.resubstitute(mapped, by_port, produced, behind, self.resub)
        # Each mapped cell joins the context of the first output whose cone holds it.
        cell_context = {}
        for net in sorted(outputs, key=lambda n: (context_of[n], n)):
            stack = [port[net]]
            while stack:
                vnet = stack.pop()
                driver = mapped.driver.get(vnet)
                if driver is None or driver[0] == "port" or driver[0] in cell_context:
                    continue
                cell_context[driver[0]] = context_of[net]
                master, pins = mapped.insts[driver[0]]
                stack.extend(n for p, n in pins.items() if self.dirs[master].get(p) == "INPUT" and not n.startswith("base:"))
        unreached = [inst for inst in mapped.insts if inst not in cell_context]
        if unreached:
            raise Fail(f"mapped patch: {len(unreached)} cells drive no output, such as {unreached[:3]}")
        # Replace the gates by the mapped cells; output nets keep their names.
        before = len(self.cells)
        for name, cell in list(self.cells.items()):
            net = cell[1][self.cell_output(cell)]
            if net not in outputs and net in self.nets:
                self.nets.remove(net)
        self.cells = {}
        net_of = {port[n]: n for n in inputs + outputs}
        for other in taken_over.values():
            net_of["base:" + other] = other
        for vnet in sorted(set(n for _, pins in mapped.insts.values() for n in pins.values())):
            if vnet not in net_of:
                fresh = self.new_name("eco_m_n")
                self.nets.append(fresh)
                net_of[vnet] = fresh
        for inst in mapped.order:
            master, pins = mapped.insts[inst]
            c = cell_context[inst]
            name = self.new_name(f"eco_c{c}")
            self.cells[name] = ["MAP:" + master, {p: net_of[n] for p, n in pins.items()}, None, c, "mapped patch logic"]
        kinds = defaultdict(int)
        for cell in self.cells.values():
            kinds[ep.family(self.master_of(cell))] += 1
        print(f"eco_rectify: the patch's {before} gates mapped to {len(self.cells)} cells "
              f"({len(inputs)} inputs, {len(outputs)} outputs), proved equal output by output; "
              f"{len(taken_over)} inverters on its inputs replaced by the base's nets of the complement")
        print("    mapped " + " ".join(f"{k} {v}" for k, v in sorted(kinds.items())))

    # RESUBSTITUTION
    def resubstitute(self, mapped, by_port, produced, behind, reach):
        """Cones of the mapped block rebuilt by one cell (or none) on nets the base already has.

        The base merged many of the signals the patch reads (state decodes, the fill's context
        decode) into its own gates, so the mapped block builds them again from the registers.
        For each cell of the block, with the cells that feed only it (its fanout-free cone), this
        looks for a net of the base near its inputs, or a net of the block outside its cone and
        fanout, that carries the cell's function or its complement, or for two such nets that give
        it through one AND2, OR2, NAND2 or NOR2. A replacement is taken where it removes more cells
        than it adds and SAT proves it equal with the whole patch in place; rounds repeat until no
        cell goes. Nets in the patch's fanout, or driven by the patch, never serve (no loop).
        reach: how far in um from the mean of a cone's inputs' drivers a base net may lie."""
        if self.index is None:
            self.build_index()
        mask = self.sim.mask
        moved = {inst for inst, _, _ in self.driver_moves}
        two = {"AND2": CELL["AND2"], "OR2": CELL["OR2"], "NAND2": CELL["NAND2"], "NOR2": CELL["NOR2"]}
        # The base's candidate nets, bucketed by place.
        pool = defaultdict(list)
        for net, literal in self.fl.literal.items():
            if literal in (0, 1) or net in produced or not self.usable(net):
                continue
            driver = self.final.driver[net][0]
            if driver in behind or driver in moved or self.kind_of(driver) not in ("logic", "register"):
                continue
            where = self.positions.get(driver)
            if where is None:
                continue
            pool[(int(where[0] // 20), int(where[1] // 20))].append((net, where[:2]))
        made = 0
        removed_total = 0
        for round_ in range(4):
            # Loads and actual literals of the block as it stands.
            loads = defaultdict(list)
            for inst in mapped.order:
                master, pins = mapped.insts[inst]
                for pin, vnet in pins.items():
                    if self.dirs[master].get(pin) == "INPUT":
                        loads[vnet].append((inst, pin))
            literal = {}

            def act(vnet):
                if vnet in literal:
                    return literal[vnet]
                stack = [vnet]
                while stack:
                    top = stack[-1]
                    if top in literal:
                        stack.pop()
                        continue
                    if top.startswith("base:"):
                        literal[top] = self.lit(top[5:])
                        stack.pop()
                        continue
                    if top in mapped.inputs:
                        literal[top] = self.lit(by_port[top])
                        stack.pop()
                        continue
                    inst, out_pin = mapped.driver[top]
                    master, pins = mapped.insts[inst]
                    ins = {p: n for p, n in pins.items() if self.dirs[master].get(p) == "INPUT"}
                    todo = [n for n in ins.values() if n not in literal]
                    if todo:
                        stack.extend(todo)
                        continue
                    literal[top] = self.aig.evaluate(self.functions[master][out_pin],
                                                     {p: literal[n] for p, n in ins.items()})
                    stack.pop()
                return literal[vnet]

            def inputs_of(inst):
                master, pins = mapped.insts[inst]
                return [n for p, n in pins.items() if self.dirs[master].get(p) == "INPUT"]

            def out_of(inst):
                master, pins = mapped.insts[inst]
                return [n for p, n in pins.items() if self.dirs[master].get(p) == "OUTPUT"][0]

            def cone(inst):
                inside = {inst}
                frontier = [inst]
                while frontier:
                    cell = frontier.pop()
                    for vnet in inputs_of(cell):
                        driver = mapped.driver.get(vnet)
                        if driver is None or driver[0] == "port" or vnet in mapped.outputs:
                            continue
                        if all(load in inside for load, _ in loads[vnet]) and driver[0] not in inside:
                            inside.add(driver[0])
                            frontier.append(driver[0])
                return inside

            def fanout(inst):
                seen = set()
                frontier = [out_of(inst)]
                while frontier:
                    vnet = frontier.pop()
                    for load, _ in loads.get(vnet, []):
                        if load not in seen:
                            seen.add(load)
                            frontier.append(out_of(load))
                return seen

            def leaves(cells):
                found = []
                for cell in cells:
                    for vnet in inputs_of(cell):
                        if vnet in mapped.inputs:
                            found.append(by_port[vnet])
                        elif vnet.startswith("base:"):
                            found.append(vnet[5:])
                return found

            block_sig = {out_of(inst): self.sim.sig(act(out_of(inst))) for inst in mapped.order}
            candidates = []
            tried = pool_sizes = 0
            for inst in mapped.order:
                v = out_of(inst)
                mffc = cone(inst)
                if len(mffc) < 1:
                    continue
                f = block_sig[v]
                if f in (0, mask):
                    continue
                # Base nets near the cone's inputs, and block nets outside its cone and fanout.
                points = [self.positions.get(self.final.driver[n][0]) for n in leaves(mffc)
                          if n in self.final.driver and self.final.driver[n][0] != "port"]
                points = [pt for pt in points if pt]
                divisors = []
                if points:
                    cx = sum(pt[0] for pt in points) / len(points)
                    cy = sum(pt[1] for pt in points) / len(points)
                    for bx in range(int((cx - reach) // 20), int((cx + reach) // 20) + 1):
                        for by in range(int((cy - reach) // 20), int((cy + reach) // 20) + 1):
                            for net, where in pool.get((bx, by), []):
                                if math.dist(where, (cx, cy)) <= reach:
                                    divisors.append(("base:" + net, self.sim.sig(self.fl.literal[net])))
                banned = mffc | fanout(inst)
                for other in mapped.order:
                    if other not in banned:
                        divisors.append((out_of(other), block_sig[out_of(other)]))
                best = None
                # One net, either way round.
                for name, sig in divisors:
                    # A block output keeps its net: it takes a new driver, never another net.
                    if sig == f and v not in mapped.outputs and (best is None or best[0] < len(mffc)):
                        best = (len(mffc), ("net", name), v, inst, mffc)
                    elif sig == f ^ mask and len(mffc) >= 2 and (best is None or best[0] < len(mffc) - 1):
                        best = (len(mffc) - 1, ("INV", name), v, inst, mffc)
                if best is None and len(mffc) >= 2:
                    # Two nets through one cell: f = a & b (AND2), ~a & ~b (NOR2), a | b (OR2), ~a | ~b (NAND2).
                    under = [(name, sig) for name, sig in divisors if f & ~sig & mask == 0 and sig != mask]
                    over = [(name, sig) for name, sig in divisors if sig & ~f & mask == 0 and sig != 0]
                    zero = [(name, sig) for name, sig in divisors if f & sig == 0 and sig != 0]
                    one = [(name, sig) for name, sig in divisors if (~f & mask) & (~sig & mask) == 0 and sig != mask]
                    for family, group, combine in (("AND2", under, lambda a, b: a & b),
                                                   ("NOR2", zero, lambda a, b: ~(a | b) & mask),
                                                   ("OR2", over, lambda a, b: a | b),
                                                   ("NAND2", one, lambda a, b: ~(a & b) & mask)):
                        group = sorted(group, key=lambda item: bin(item[1]).count("1"))[:160]
                        for i in range(len(group)):
                            if best is not None:
                                break
                            for j in range(i + 1, len(group)):
                                if combine(group[i][1], group[j][1]) == f:
                                    best = (len(mffc) - 1, (family, group[i][0], group[j][0]), v, inst, mffc)
                                    break
                        if best is not None:
                            break
                if best is not None and best[0] > 0:
                    candidates.append(best)
                tried += 1
                pool_sizes += len(divisors)
            print(f"eco_rectify: resubstitution round {round_ + 1}: {tried} cells tried against "
                  f"{pool_sizes / max(tried, 1):.0f} nets each on average (base nets within {reach:g} um "
                  f"and the block's own); {len(candidates)} candidates by simulation")
            if not candidates:
                break
            # Proofs, all at once, with the patch in place.
            miters = []
            for gain, form, v, inst, mffc in candidates:
                if form[0] == "net":
                    value = act(form[1])
                elif form[0] == "INV":
                    value = act(form[1]) ^ 1
                else:
                    a, b = act(form[1]), act(form[2])
                    value = {"AND2": self.aig.conj(a, b), "OR2": self.aig.disj(a, b),
                             "NAND2": self.aig.conj(a, b) ^ 1, "NOR2": self.aig.disj(a, b) ^ 1}[form[0]]
                miters.append(self.aig.xor(value, act(v)))
            proved = self.prove(miters, "resub")
            taken = 0
            gone = set()
            for index in sorted(range(len(candidates)), key=lambda k: -candidates[k][0]):
                if index not in proved:
                    continue
                gain, form, v, inst, mffc = candidates[index]
                # Still valid: no cell of its cone gone, and no divisor inside a cone taken this round
                # or in its own fanout as the block now stands.
                names = [n for n in form[1:] if not n.startswith("base:")]
                if mffc & gone or any(mapped.driver.get(n, ("",))[0] in gone for n in names):
                    continue
                if any(mapped.driver.get(n, ("",))[0] in fanout(inst) for n in names):
                    continue
                if inst not in mapped.insts or cone(inst) != mffc:
                    continue
                for cell in mffc:
                    del mapped.insts[cell]
                    mapped.order.remove(cell)
                for vnet in [n for n, d in mapped.driver.items() if d[0] in mffc]:
                    del mapped.driver[vnet]
                gone |= mffc
                if form[0] == "net":
                    for load, pin in loads[v]:
                        mapped.insts[load][1][pin] = form[1]
                else:
                    self.count += 1
                    cell = f"resub_{self.count}"
                    if form[0] == "INV":
                        mapped.insts[cell] = (CELL["INV"], {"A": form[1], "Y": v})
                    else:
                        mapped.insts[cell] = (two[form[0]], {"A": form[1], "B": form[2], "Y": v})
                    mapped.order.append(cell)
                    mapped.driver[v] = (cell, "Y")
                    made += 1
                removed_total += len(mffc)
                taken += 1
                # Loads change as cells go: later candidates of this round wait for the next.
                loads = defaultdict(list)
                for other in mapped.order:
                    master, pins = mapped.insts[other]
                    for pin, vnet in pins.items():
                        if self.dirs[master].get(pin) == "INPUT":
                            loads[vnet].append((other, pin))
            print(f"eco_rectify: resubstitution round {round_ + 1}: {len(proved)} of {len(candidates)} "
                  f"candidates proved, {taken} taken; block now {len(mapped.insts)} cells")
            if not taken:
                break
        print(f"eco_rectify: resubstitution removed {removed_total} cells of the mapped block and added {made}")

    # OUTPUT
    def finish(self):
        self.prune()
        if self.map_command:
            self.remap(self.map_command)
        checked = self.prove_all()
        self.place()
        final = self.final
        created = []
        connections = []
        for name, cell in self.cells.items():
            master = self.master_of(cell)
            target = self.spares.get(name, name)
            if name not in self.spares:
                created.append((name, master) + self.location[name])
            for pin, net in cell[1].items():
                connections.append((ep.odb_name(target), pin, ep.odb_net(final, net)))
        for c, (key, qn, d_net) in sorted(self.restart.items()):
            eco_name = self.eco_points[key]
            master = self.eco.insts[eco_name][0]
            x, y = self.location[f"restart:{c}"]
            created.append((eco_name, master, x, y))
            connections.append((ep.odb_name(eco_name), "D", ep.odb_net(final, d_net)))
            connections.append((ep.odb_name(eco_name), "QN", ep.odb_net(final, qn)))
            connections.append((ep.odb_name(eco_name), "CLK", ep.odb_net(final, self.flop_clock[c][0])))
        for inst, pin, net in self.driver_moves + self.load_moves:
            connections.append((ep.odb_name(inst), pin, ep.odb_net(final, net)))
        ties = sorted(f"{spare}_tie" for spare in self.spares.values() if f"{spare}_tie" in final.insts)
        folder = self.folder
        with open(folder / "eco_patch.tcl", "w") as stream:
            stream.write("# Written by flow/eco_rectify.py.\n")
            stream.write("set eco_removed {\n" + ep.tcl_list([(ep.odb_name(n),) for n in ties]) + "\n}\n")
            stream.write("set eco_nets {\n" + ep.tcl_list([(ep.odb_name(n),) for n in self.nets]) + "\n}\n")
            stream.write("set eco_cells {\n" + ep.tcl_list([(ep.odb_name(n), m, f"{x:.3f}", f"{y:.3f}")
                                                           for n, m, x, y in created]) + "\n}\n")
            stream.write("set eco_spares {\n" + ep.tcl_list([(ep.odb_name(s),) for s in sorted(set(self.spares.values()))]) + "\n}\n")
            stream.write("set eco_connections {\n" + ep.tcl_list(connections) + "\n}\n")
        with open(folder / "eco_points.txt", "w") as stream:
            stream.write("# context, what, pin or net of the base, how; written by flow/eco_rectify.py\n")
            stream.write("".join(line + "\n" for line in self.points))
            for c in sorted(self.restart):
                net, flop, distance = self.flop_clock[c]
                stream.write(f"{c}\trestart flop clock\t{net}\tleaf of {flop}, {distance:.1f} um from the flop\n")
        with open(folder / "eco_cells.txt", "w") as stream:
            for name, cell in self.cells.items():
                kind = "spare" if name in self.spares else "added"
                master = self.spare_master.get(name, self.master_of(cell))
                stream.write(f"{kind}\t{self.spares.get(name, name)}\t{master}\tcontext {cell[3]}: {cell[4]}\n")
            for c, (key, qn, d_net) in sorted(self.restart.items()):
                stream.write(f"added\t{self.eco_points[key]}\t{self.eco.insts[self.eco_points[key]][0]}\tcontext {c}: restart flop\n")
            for tie in ties:
                stream.write(f"removed\t{tie}\t{final.insts[tie][0]}\ttie of a spare that now carries logic\n")
        with open(folder / "eco_removed.toml", "w") as stream:
            stream.write("# The base's cells that the late change removes, for the frozen check and for the ECO stage.\n")
            stream.write("# Written by flow/eco_rectify.py; each is the tie of a spare that now carries logic.\n")
            stream.write("[frozen]\nexcept = [\n")
            for tie in ties:
                stream.write(f'    "{tie}",\n')
            stream.write("]\n")
        kinds = defaultdict(int)
        for name, cell in self.cells.items():
            kinds[ep.family(self.master_of(cell))] += 1
        print(f"eco_rectify: {len(self.cells)} gates ({len(self.spares)} of them on spares) and {len(self.restart)} flops; "
              f"{len(self.driver_moves)} drivers and {len(self.load_moves)} pins moved to new nets; {len(ties)} cells removed")
        print("    gates " + " ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        print(f"eco_rectify: {checked} register, clock gate and macro inputs proved equal to the ECO netlist; "
              "every other one equal by simulation")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="the synthesis command that maps the patch's gates: COMMAND OUT_DIR TOP VERILOG")
    parser.add_argument("--resub", type=float, metavar="UM",
                        help="after mapping, rebuild cones of the block on nets the base already has within UM um")
    parser.add_argument("--resub-control", action="store_true",
                        help="a control of --resub: the inverters on base nets stay for it to find their complements")
    parser.add_argument("--contexts", help="a trial on these walk contexts alone (comma-separated); the patch is not written")
    args = parser.parse_args()
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    rectifier = Rectifier(args)
    rectifier.run()
    if rectifier.only is not None:
        if rectifier.map_command:
            rectifier.prune()
            rectifier.remap(rectifier.map_command)
        print(f"eco_rectify: trial on contexts {args.contexts} ends here; no patch written")
        return 1
    rectifier.finish()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fail, ValueError, RuntimeError, OSError) as error:
        print(f"eco_rectify: FAIL {error}")
        sys.exit(1)
