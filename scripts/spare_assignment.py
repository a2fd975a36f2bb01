#!/usr/bin/env python3
# ==============================================================================
#  spare_assignment.py  Trial wiring of the wake-cause field from spares
# ==============================================================================
"""Assign the cells of the WAKE_CAUSE change to the spares of a placed DEF.

    scripts/spare_assignment.py DEF RST [--lib-dir DIR] [--bound UM] [--run NAME]
"""

import argparse
import collections
import math
import random
import re
import sys

from placed_design import Failure, read_def, read_liberty, spares_of

ROW_HEIGHT = 0.27
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")

# The causes in the order of LAST[14:10].
CAUSES = ["first decision after a core reset", "packet counter expired", "store write during the passes",
          "store not complete", "no usable subset"]

# Spare masters that can take each function of the change. An AO22 serves as
# an AO21 with B2 on the B1 net, and an AO21 as an AND gate with B on a TIELO.
FAMILIES = {
    "INV": ["INV"], "BUF": ["BUF"], "NAND2": ["NAND2"], "NOR2": ["NOR2"], "SDFH": ["SDFH"],
    "AO22": ["AO22"], "AO21": ["AO21", "AO22"], "AND2": ["AO21", "AO22"], "OR2": ["OA21"],
}


def family_of(master):
    return re.match(r"^([A-Z]+[0-9]*?)(x|xp)[0-9]", master).group(1)


# ------------------------------------------------------------------------------
#  Netlist and simulation
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, design, cells):
        self.components = design["components"]
        self.nets = design["nets"]
        self.cells = cells
        self.pins = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pins[inst][pin] = net
        self.drivers = {}
        for inst, (master, _, _) in self.components.items():
            cell = cells.get(master)
            for pin, net in self.pins[inst].items():
                if master.startswith("fakeram"):
                    if pin.startswith("rd_out"):
                        self.drivers[net] = (inst, pin)
                elif cell and cell["pins"].get(pin, {}).get("direction") == "output":
                    self.drivers[net] = (inst, pin)

    def place(self, inst):
        master, x, y = self.components[inst]
        width = self.cells[master]["area"] / ROW_HEIGHT if master in self.cells else 0.0
        return x + width / 2, y + ROW_HEIGHT / 2

    def register(self, name):
        found = [inst for inst in self.components if inst == name or inst.startswith(name + "$")]
        if len(found) != 1:
            raise Failure(f"register {name} matches {len(found)} cells of the DEF")
        return found[0]

    def net_of(self, inst, pin):
        net = self.pins[inst].get(pin)
        if net is None:
            raise Failure(f"{inst}/{pin} is on no net")
        return net


def to_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)


class Simulation:
    """Random patterns, biased towards the conditions looked for, with every
    flop's state and every input port free."""

    def __init__(self, design, seed=1):
        self.design = design
        self.random = random.Random(seed)
        self.state = {}
        for inst, (master, _, _) in design.components.items():
            if master.startswith("SDFH"):
                self.state[inst] = self.bits()
        self.ports = collections.defaultdict(self.bits)
        self.values = {}
        self.compiled = {}

    def bits(self):
        return self.random.getrandbits(PATTERNS)

    def rare(self):
        return self.bits() & self.bits() & self.bits()

    def force(self, names, value, lanes):
        for index, name in enumerate(names):
            level = MASK if (value >> index) & 1 else 0
            self.state[name] = (self.state[name] & ~lanes) | (level & lanes)

    def lean_port(self, name, level):
        keep = self.rare()
        self.ports[name] = (self.ports[name] & keep) | ((MASK if level else 0) & ~keep)

    def lean_register(self, name, level):
        keep = self.rare()
        self.state[name] = (self.state[name] & keep) | ((MASK if level else 0) & ~keep)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.design.cells[master]["pins"][pin]["function"]
            if text is not None and text.strip() in ("0", "1"):
                text = "MASK" if text.strip() == "1" else "0"
                self.compiled[key] = compile(text, key[0], "eval")
            else:
                self.compiled[key] = None if text is None else compile(to_python(text), key[0], "eval")
        return self.compiled[key]

    def inputs(self, inst):
        master = self.design.components[inst][0]
        pins = self.design.cells[master]["pins"]
        return {pin: net for pin, net in self.design.pins[inst].items()
                if pins.get(pin, {}).get("direction") == "input"}

    def run(self):
        """Every net's value, in an order found by a depth-first walk."""
        for net in self.design.nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.values:
                    stack.pop()
                    continue
                driver = self.design.drivers.get(current)
                if driver is None:
                    ports = [pin for inst, pin in self.design.nets[current] if inst == "PIN"]
                    self.values[current] = self.ports[ports[0]] if ports else self.bits()
                    stack.pop()
                    continue
                inst, pin = driver
                master = self.design.components[inst][0]
                if SEQUENTIAL.match(master):
                    self.values[current] = (~self.state[inst] & MASK) if inst in self.state and pin == "QN" else self.bits()
                    stack.pop()
                    continue
                code = self.function(master, pin)
                if code is None:
                    self.values[current] = self.bits()
                    stack.pop()
                    continue
                pending = [source for source in self.inputs(inst).values() if source not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {name: self.values[source] for name, source in self.inputs(inst).items()}
                self.values[current] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
                stack.pop()

    def equal_nets(self, target):
        """Nets that carry the target, as (net, True), or its complement."""
        if target in (0, MASK):
            raise Failure("a condition looked for is constant over the patterns")
        inverse = ~target & MASK
        return [(net, value == target) for net, value in self.values.items() if value in (target, inverse)]

    def cofactors(self, target, near, reach):
        """Gates near a point whose output carries the target once one input
        is held at a constant, with that input and constant."""
        found = []
        for net, (inst, pin) in self.design.drivers.items():
            master = self.design.components[inst][0]
            if SEQUENTIAL.match(master) or math.dist(self.design.place(inst), near) > reach:
                continue
            code = self.function(master, pin)
            inputs = self.inputs(inst)
            if code is None or len(inputs) < 2:
                continue
            values = {name: self.values[source] for name, source in inputs.items()}
            for held in inputs:
                for level in (0, MASK):
                    trial = dict(values)
                    trial[held] = level
                    if eval(code, {"MASK": MASK}, {"v": trial}) & MASK == target:
                        found.append((inst, pin, held, level == MASK))
        return found


def bit_slice_ge(left, right):
    greater = 0
    equal = MASK
    for a, b in zip(reversed(left), reversed(right)):
        greater |= equal & a & ~b
        equal &= ~(a ^ b)
    return (greater | equal) & MASK


# ------------------------------------------------------------------------------
#  Conditions of the change
# ------------------------------------------------------------------------------
def bus(design, name, width, low=0):
    return [design.register(f"{name}[{low + index}]") for index in range(width)]


def conditions(design, simulation):
    """The value of each condition that the change reads, over the patterns."""
    state = simulation.state
    deciding = design.register("u_decision.deciding")
    first = design.register("u_decision.first")
    pass_write = design.register("u_sequencer.pass_write")
    complete = design.register("u_store.complete")
    core_reset = design.register("u_clk_reset.stage2")
    fabric_reset = design.register("u_hclk_reset.stage2")
    count = bus(design, "u_decision.packet_count", 8)
    best = bus(design, "u_decision.best_rate_all", 8)

    # The wake period is config_active[38:31] (config_t, lowest field first:
    # meas_thr 12, rate_cap 11, margin 8 bits).
    period = bus(design, "u_sequencer.config_active", 8, 31)
    simulation.force(period, 0, simulation.rare())
    simulation.force(best, 0, simulation.bits() & simulation.bits())
    simulation.lean_register(fabric_reset, 1)

    # A read of LAST (word 0x20) with a legal size and alignment
    for index in range(10):
        simulation.lean_port(f"haddr[{index}]", (0x80 >> index) & 1)
    for name, level in [("hsize[0]", 0), ("hsize[1]", 1), ("hsize[2]", 0), ("hsel", 1), ("htrans[1]", 1),
                        ("hready", 1), ("hwrite", 0)]:
        simulation.lean_port(name, level)
    simulation.run()

    ports = simulation.ports
    count_plus_one = []
    carry = MASK
    for bit in (state[name] for name in count):
        count_plus_one.append(bit ^ carry)
        carry &= bit
    count_plus_one.append(carry)
    period_bits = [state[name] for name in period] + [0]
    period_set = 0
    for bit in period_bits:
        period_set |= bit
    best_zero = MASK
    for name in best:
        best_zero &= ~state[name]
    decode = MASK
    for index in range(2, 10):
        decode &= ports[f"haddr[{index}]"] if (0x80 >> index) & 1 else ~ports[f"haddr[{index}]"]
    read = (state[fabric_reset] & ports["hsel"] & ports["htrans[1]"] & ports["hready"] & ~ports["hwrite"]
            & ~ports["hsize[0]"] & ports["hsize[1]"] & ~ports["hsize[2]"] & ~ports["haddr[0]"] & ~ports["haddr[1]"])
    return {
        "deciding": state[deciding],
        "core reset_n": state[core_reset],
        "fabric reset": ~state[fabric_reset] & MASK,
        CAUSES[0]: state[first],
        CAUSES[1]: period_set & bit_slice_ge(count_plus_one, period_bits),
        CAUSES[2]: state[pass_write],
        CAUSES[3]: ~state[complete] & MASK,
        CAUSES[4]: best_zero & MASK,
        "LAST decode": decode & MASK,
        "read accepted": read & MASK,
        "LAST read": decode & read & MASK,
    }


# ------------------------------------------------------------------------------
#  Functions rebuilt from spares
# ------------------------------------------------------------------------------
def sum_of_products(function):
    terms = []
    for term in re.split(r"\s*\+\s*", function.strip()):
        literals = []
        for literal in re.split(r"\s*\*\s*", term.strip().strip("()")):
            match = re.fullmatch(r"\(?\s*(!?)\s*([A-Za-z_]\w*)\s*\)?", literal)
            if match is None:
                raise Failure(f"function {function} is not a sum of products")
            literals.append((match.group(2), match.group(1) == ""))
        terms.append(literals)
    return terms


class Change:
    """New cells of the change, each with its function, its input sources and
    the registers it stands beside. A source is ('signal', name, polarity),
    ('net', name), ('new', cell) or ('tie', level)."""

    def __init__(self):
        self.cells = collections.OrderedDict()
        self.long = set()
        self.far = set()
        self.sources = {}
        self.rebuilt = None

    def add(self, name, function, inputs, purpose, beside=(), long_inputs=()):
        self.cells[name] = {"function": function, "inputs": inputs, "purpose": purpose, "beside": list(beside)}
        for pin, source in inputs.items():
            if pin in long_inputs or (source[0] == "new" and source[1] in self.far):
                self.long.add((source[1], name))
        return ("new", name)

    def logic(self, prefix, terms, purpose):
        """Cells for a sum of products of sources: products of more than two
        are cut into AND gates of two, then terms are merged in pairs by an
        AO22, an AO21 or an OA21 used as an OR gate."""
        count = 0

        def fresh(function, inputs):
            nonlocal count
            count += 1
            return self.add(f"{prefix}_{count}", function, inputs, purpose)

        reduced = []
        for term in terms:
            term = list(dict.fromkeys(term))
            while len(term) > 2:
                term = [fresh("AND2", {"A1": term[0], "A2": term[1], "B": ("tie", 0)})] + term[2:]
            reduced.append(term)
        while len(reduced) > 1:
            reduced.sort(key=len, reverse=True)
            first, second = reduced.pop(0), reduced.pop(0)
            if len(first) == 2 and len(second) == 2:
                merged = fresh("AO22", {"A1": first[0], "A2": first[1], "B1": second[0], "B2": second[1]})
            elif len(first) == 2:
                merged = fresh("AO21", {"A1": first[0], "A2": first[1], "B": second[0]})
            else:
                merged = fresh("OR2", {"A1": first[0], "A2": second[0], "B": ("tie", 1)})
            reduced.append([merged])
        if len(reduced[0]) == 2:
            return fresh("AND2", {"A1": reduced[0][0], "A2": reduced[0][1], "B": ("tie", 0)})
        return reduced[0][0]


# ------------------------------------------------------------------------------
#  The change
# ------------------------------------------------------------------------------
def build_change(design, simulation, values, signals, bound):
    change = Change()
    decision_clock = design.net_of("u_decision.u_cg_decision.u_icg", "GCLK")
    held_clock = design.net_of("u_stat_xfer.u_cg_held.u_icg", "GCLK")
    capture_clock = design.net_of("u_stat_xfer.u_cg_capture.u_icg", "GCLK")
    decision_registers = [inst for inst, (master, _, _) in design.components.items()
                          if inst.startswith("u_decision.") and master.startswith("SDFH")]
    held_last = [design.register(f"u_stat_xfer.held[{index}]") for index in range(10)]
    destination_last = [design.register(f"u_stat_xfer.dst_data[{index}]") for index in range(10)]

    def source(name, beside, wanted=True):
        """A condition at the wanted polarity. Where the design carries only
        the other one, a spare inverter makes it; where it carries it only far
        from the cells that read it, a spare beside its nearest net taps it
        and a new net brings it over."""
        def reach(polarity):
            points = [design.place(inst) for net, level in signals[name] if level == polarity
                      for inst, _ in design.nets[net] if inst != "PIN" and inst in design.components]
            targets = [design.place(inst) for inst in beside]
            return min((abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in points for b in targets), default=math.inf)

        key = (name, wanted, beside[0])
        if key in change.sources:
            return change.sources[key]
        label = re.sub(r"\W+", "_", name)
        if reach(wanted) <= bound:
            found = ("signal", name, wanted)
        elif reach(not wanted) <= bound:
            found = change.add(f"{label}_invert", "INV", {"A": ("signal", name, not wanted)},
                               f"{name}, {'true' if wanted else 'inverse'} polarity")
        else:
            polarity = wanted if reach(wanted) < math.inf else not wanted
            change.far.add(f"{label}_tap")
            found = change.add(f"{label}_tap", "BUF" if polarity == wanted else "INV",
                               {"A": ("signal", name, polarity)},
                               f"{name}, tapped {reach(polarity):.0f} um from the cells that read it")
        change.sources[key] = found
        return found

    # Cause registers in the decision unit. Each loads its condition when the
    # decision is taken and holds it otherwise, by an AO22 used as a
    # multiplexer, and the core reset clears it. The NAND stores the inverse,
    # so QN carries the cause. The select's inverse comes from the design
    # where it carries one, else from a group inverter.
    select = source("deciding", decision_registers)
    select_inverse = source("deciding", decision_registers, False)
    causes = []
    for index, name in enumerate(CAUSES):
        if signals[name]:
            cause = source(name, decision_registers)
        else:
            cause = rebuilt(design, simulation, values, change, name, index)
        register = f"cause_{index}"
        mux = change.add(f"cause_mux_{index}", "AO22",
                         {"A1": select, "A2": cause, "B1": select_inverse, "B2": ("new", register)},
                         f"{name}: load on deciding, else hold", beside=decision_registers)
        clear = change.add(f"cause_clear_{index}", "NAND2", {"A": source("core reset_n", decision_registers), "B": mux},
                           f"{name}: clear in core reset, stored inverted", beside=decision_registers)
        change.add(register, "SDFH", {"D": clear, "CLK": ("net", decision_clock)},
                   f"WAKE_CAUSE[{index}] cause register, on the decision unit's gated clock", beside=decision_registers)
        causes.append(("new", register))

    # Held word and destination copy of the status crossing. The held bits
    # load with the toggle through the held word's clock gate; the destination
    # bits are cleared in fabric reset.
    for index in range(5):
        held = change.add(f"held_{index}", "SDFH", {"D": causes[index], "CLK": ("net", held_clock)},
                          f"held word bit of WAKE_CAUSE[{index}], stores it inverted", beside=held_last,
                          long_inputs=["D"])
        clear = change.add(f"destination_clear_{index}", "NOR2",
                           {"A": source("fabric reset", destination_last), "B": held},
                           f"destination bit {index}: cleared in fabric reset", beside=destination_last)
        change.add(f"destination_{index}", "SDFH", {"D": clear, "CLK": ("net", capture_clock)},
                   f"destination copy of WAKE_CAUSE[{index}], QN inverted", beside=destination_last)

    # Read multiplexer: hrdata[10 + i] takes WAKE_CAUSE[i] on a read of LAST,
    # ORed into the flop's present D, whose driver keeps its net.
    if signals["LAST read"]:
        last_read = source("LAST read", [design.register("u_ahb.hrdata[10]")])
    else:
        reader = [design.register("u_ahb.hrdata[10]")]
        nand = change.add("last_read_n", "NAND2", {"A": source("LAST decode", reader), "B": source("read accepted", reader)},
                          "read of LAST, inverted", beside=[design.register("u_ahb.hrdata[10]")])
        last_read = change.add("last_read", "INV", {"A": nand}, "read of LAST")
    for index in range(5):
        flop = design.register(f"u_ahb.hrdata[{10 + index}]")
        value = change.add(f"read_invert_{index}", "INV", {"A": ("new", f"destination_{index}")},
                           f"WAKE_CAUSE[{index}] at the register file", beside=[flop], long_inputs=["A"])
        change.add(f"read_merge_{index}", "AO21",
                   {"A1": last_read, "A2": value, "B": ("net", design.net_of(flop, "D"))},
                   f"hrdata[{10 + index}] D: present read data or WAKE_CAUSE[{index}] on a read of LAST",
                   beside=[flop])
    return change


def rebuilt(design, simulation, values, change, name, index):
    """A condition that no net carries, rebuilt from the inputs of the gate
    that carries it once its other input is held."""
    near = design.place(design.register("u_decision.packet_count[0]"))
    found = simulation.cofactors(values[name], near, 60.0)
    if not found:
        raise Failure(f"no net or gate of the design carries '{name}'")
    inst, pin, held, level = min(found, key=lambda entry: math.dist(design.place(entry[0]), near))
    master = design.components[inst][0]
    inputs = simulation.inputs(inst)
    terms = []
    for term in sum_of_products(design.cells[master]["pins"][pin]["function"]):
        literals = []
        for literal, positive in term:
            if literal == held:
                if positive != level:
                    literals = None
                    break
                continue
            if not positive:
                raise Failure(f"{inst} ({master}) has an inverted input, which the rebuild does not take")
            literals.append(("net", inputs[literal]))
        if literals is not None:
            terms.append(literals)
    change.rebuilt = {"condition": name, "gate": inst, "master": master, "held": held, "level": int(level)}
    return change.logic(f"rebuilt_{index}", terms, f"{name}, from the inputs of {inst}")


# ------------------------------------------------------------------------------
#  Assignment
# ------------------------------------------------------------------------------
class Assignment:
    def __init__(self, design, spares, change, signals, bound):
        self.design = design
        self.change = change
        self.signals = signals
        self.bound = bound
        self.spares = spares
        self.free = {name: spare for name, spare in spares.items() if spare["kind"] != "tie"}
        self.places = {}
        self.chosen = {}
        self.cache = {}
        self.links = {name: self.anchors(name) for name in change.cells}

    def anchors(self, name):
        """What the cell joins: existing nets and registers, and the new cells
        that it drives or reads, but for new nets too long for the bound."""
        cell = self.change.cells[name]
        found = []
        for source in cell["inputs"].values():
            if source[0] == "signal":
                nets = tuple(net for net, polarity in self.signals[source[1]] if polarity == source[2])
                found.append(("nets", nets))
            elif source[0] == "net":
                found.append(("nets", (source[1],)))
            elif source[0] == "new" and (source[1], name) not in self.change.long:
                found.append(("cell", source[1]))
        for other, entry in self.change.cells.items():
            for source in entry["inputs"].values():
                if source == ("new", name) and (name, other) not in self.change.long:
                    found.append(("cell", other))
        if cell["beside"]:
            found.append(("registers", tuple(cell["beside"])))
        return found

    def nearest(self, anchor, spare):
        """Distance from a spare to the nearest cell of an existing net or
        register list, with that cell's net or name."""
        key = (anchor, spare)
        if key not in self.cache:
            point = self.design.place(spare)
            best = (math.inf, "")
            kind, objects = anchor
            for item in objects:
                insts = [inst for inst, _ in self.design.nets.get(item, [])] if kind == "nets" else [item]
                for inst in insts:
                    if inst == "PIN" or inst not in self.design.components:
                        continue
                    place = self.design.place(inst)
                    distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
                    if distance < best[0]:
                        best = (distance, item)
            if best[0] == math.inf:
                raise Failure(f"nothing placed on {objects[0]}")
            self.cache[key] = best
        return self.cache[key]

    def distances(self, name, spare):
        point = self.design.place(spare)
        result = []
        for anchor in self.links[name]:
            if anchor[0] == "cell":
                if anchor[1] in self.chosen:
                    place = self.design.place(self.chosen[anchor[1]])
                    result.append((abs(place[0] - point[0]) + abs(place[1] - point[1]), f"new cell {anchor[1]}"))
            else:
                result.append(self.nearest(anchor, spare))
        return result

    def cost(self, name, spare):
        distances = [distance for distance, _ in self.distances(name, spare)]
        return max(distances, default=0.0)

    def fits(self, name, spare):
        return family_of(self.spares[spare]["master"]) in FAMILIES[self.change.cells[name]["function"]]

    def objective(self):
        """Distance beyond the bound over all cells first, then the worst
        distances in turn."""
        costs = sorted((self.cost(name, spare) for name, spare in self.chosen.items()), reverse=True)
        return [sum(max(0.0, cost - self.bound) for cost in costs)] + costs

    def run(self):
        """Cells take the nearest fitting spare in the order of the change,
        which follows each signal from the design's nets towards its
        register. Moves to a free spare and swaps of two cells then follow
        while they lower the distance beyond the bound, or else the worst
        distance, or the next worst."""
        for name in self.change.cells:
            best = min(((self.cost(name, spare), spare) for spare in self.free if self.fits(name, spare)), default=None)
            if best is None:
                raise Failure(f"no free spare for {name} ({self.change.cells[name]['function']})")
            self.chosen[name] = best[1]
            del self.free[best[1]]

        current = self.objective()
        for _ in range(20):
            improved = False
            for name in self.change.cells:
                holders = {spare: other for other, spare in self.chosen.items()}
                for spare in list(self.free) + list(holders):
                    mine = self.chosen[name]
                    other = holders.get(spare)
                    if spare == mine or not self.fits(name, spare) or (other and not self.fits(other, mine)):
                        continue
                    self.chosen[name] = spare
                    if other:
                        self.chosen[other] = mine
                    trial = self.objective()
                    if trial < current:
                        current = trial
                        improved = True
                        if other is None:
                            del self.free[spare]
                            self.free[mine] = self.spares[mine]
                        holders = {spare: holder for holder, spare in self.chosen.items()}
                    else:
                        self.chosen[name] = mine
                        if other:
                            self.chosen[other] = spare
            if not improved:
                break
        self.places = {name: self.design.place(spare) for name, spare in self.chosen.items()}
        self.result = {name: (spare, self.distances(name, spare)) for name, spare in self.chosen.items()}

    def repeaters(self):
        """Spare buffers on each new net longer than twice the bound, spread
        evenly along the straight or either L-shaped route, whichever finds
        buffers nearest to their share of it."""
        rows = []
        for driver, load in sorted(self.change.long):
            start, end = self.places[driver], self.places[load]
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            count = max(0, math.ceil(length / (2 * self.bound)) - 1)
            best = None
            for corner in (None, (end[0], start[1]), (start[0], end[1])):
                path = [start, end] if corner is None else [start, corner, end]
                free = {name: self.design.place(name) for name, spare in self.free.items()
                        if family_of(spare["master"]) == "BUF"}
                picked = []
                for step in range(1, count + 1):
                    point = along(path, step / (count + 1))
                    if not free:
                        break
                    offset, spare = min((math.dist(place, point), name) for name, place in free.items())
                    del free[spare]
                    picked.append((spare, offset))
                if len(picked) < count:
                    continue
                worst = max([offset for _, offset in picked], default=0.0)
                if best is None or worst < best[0]:
                    best = (worst, picked)
            if best is None:
                raise Failure(f"no free spare buffers for the net from {driver} to {load}")
            for spare, _ in best[1]:
                del self.free[spare]
            chain = [start] + [self.design.place(spare) for spare, _ in best[1]] + [end]
            segments = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(chain, chain[1:])]
            rows.append((driver, load, length, best[1], segments))
        return rows


def along(path, share):
    """The point at a share of a path's length."""
    lengths = [math.dist(a, b) for a, b in zip(path, path[1:])]
    left = share * sum(lengths)
    for (a, b), length in zip(zip(path, path[1:]), lengths):
        if left <= length and length > 0:
            return (a[0] + (b[0] - a[0]) * left / length, a[1] + (b[1] - a[1]) * left / length)
        left -= length
    return path[-1]


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("rst")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--bound", type=float, default=30.0, help="largest distance of a spare from what it joins, um")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    args = parser.parse_args()

    try:
        raw = read_def(args.def_file, with_nets=True)
        design = Design(raw, read_liberty(args.lib_dir))
        spares = spares_of(design.components)
        if not spares:
            raise Failure(f"{args.def_file}: no spare cells")
        simulation = Simulation(design)
        values = conditions(design, simulation)
        signals = {name: simulation.equal_nets(value) for name, value in values.items()}
        for name in ["deciding", "core reset_n", "fabric reset"]:
            if not signals[name]:
                raise Failure(f"no net carries {name}")
        change = build_change(design, simulation, values, signals, args.bound)
        assignment = Assignment(design, spares, change, signals, args.bound)
        assignment.run()
        repeaters = assignment.repeaters()
    except (Failure, OSError, KeyError) as error:
        print(f"SPARE ASSIGNMENT FAIL: {error}")
        return 1

    failures = []
    rows = []
    for number, (name, cell) in enumerate(change.cells.items(), start=1):
        spare, distances = assignment.result[name]
        worst = max(distances)[0] if distances else 0.0
        if worst > args.bound:
            failures.append(f"{name} on {spare} lies {worst:.1f} um from {max(distances)[1]}")
        joins = "; ".join(f"{label} {distance:.1f}" for distance, label in sorted(distances, key=lambda entry: -entry[0]))
        rows.append([str(number), name, cell["purpose"], f"{spare} ({design.components[spare][0]})", joins,
                     f"{worst:.1f}"])
    repeater_rows = []
    for driver, load, length, names, segments in repeaters:
        for spare, offset in names:
            if offset > args.bound:
                failures.append(f"repeater {spare} lies {offset:.1f} um off the net from {driver} to {load}")
        repeater_rows.append([f"{driver} to {load}", f"{length:.1f}",
                              ", ".join(f"{spare} ({offset:.1f})" for spare, offset in names) or "none",
                              ", ".join(f"{segment:.1f}" for segment in segments)])

    signal_rows = []
    for name, value in values.items():
        nets = signals[name]
        if not nets:
            text = "none; rebuilt" if name in CAUSES else "none"
        else:
            text = ", ".join(f"{net} ({'true' if polarity else 'inverse'})" for net, polarity in sorted(nets)[:4])
            if len(nets) > 4:
                text += f" and {len(nets) - 4} more"
        signal_rows.append([name, text])

    gates = sum(1 for cell in change.cells.values() if cell["function"] != "SDFH")
    flops = sum(1 for cell in change.cells.values() if cell["function"] == "SDFH")
    buffers = sum(len(names) for _, _, _, names, _ in repeaters)
    worst = max(max(distances)[0] for _, distances in assignment.result.values() if distances)

    source = args.def_file + (f" of run {args.run}" if args.run else "")
    title = args.rst.rsplit("/", 1)[-1]
    rule = "=" * 78
    with open(args.rst, "w") as output:
        output.write(f"..\n   {rule}\n    {title}  Trial wiring of WAKE_CAUSE from the spares\n   {rule}\n")
        output.write(f"   Generated by scripts/spare_assignment.py from {source}.\n   Do not edit.\n\n")
        output.write(f"The change takes {flops} flops, {gates} gates and {buffers} repeaters from the spares. "
                     f"Every cell lies within {worst:.1f} um of what it joins, against a bound of "
                     f"{args.bound:.0f} um (Manhattan distance between cell centres, to the nearest cell of an "
                     f"existing net).\n\n")
        output.write(f"The nets of the placed design that carry each condition were found by simulating "
                     f"{PATTERNS} random patterns of every flop and input port:\n\n")
        output.write(simple_table(["Condition", "Nets"], signal_rows))
        if change.rebuilt:
            entry = change.rebuilt
            output.write(f"\nNo net carries '{entry['condition']}'. The gate {entry['gate']} ({entry['master']}) "
                         f"carries it with input {entry['held']} at {entry['level']}, so its other inputs feed "
                         f"the spares that rebuild it.\n")
        output.write("\nEach new cell, the spare that it takes, and what it joins with the distance in um, "
                     "farthest first, are listed below. An AO22 in the place of an AO21 has B2 on the B1 net, and "
                     "an AO21 or AO22 in the place of an AND gate has its other inputs on the group's TIELO.\n\n")
        output.write(simple_table(["No.", "New cell", "Function", "Spare", "Joins (um)", "Distance"], rows))
        output.write("\nNew nets longer than twice the bound take spare buffers, each with its distance from "
                     "its even share of the route, and their segments in um:\n\n")
        output.write(simple_table(["New net", "Length", "Repeaters", "Segments"], repeater_rows))

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"SPARE ASSIGNMENT {verdict}: {flops} flops, {gates} gates, {buffers} repeaters, "
          f"farthest {worst:.1f} um against {args.bound:.0f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
