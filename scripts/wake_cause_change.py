#!/usr/bin/env python3
# ==============================================================================
#  wake_cause_change.py  WAKE_CAUSE wired from the spares of a routed DEF
# ==============================================================================
"""Assign the cells of the WAKE_CAUSE change to the spares of the routed
release layout, and write the connections that the change stage makes.

    scripts/wake_cause_change.py DEF EDITS RST [--bound UM] [--top-layer N] [--run NAME]
"""

import argparse
import collections
import math
import re
import sys

from placed_design import Failure, read_def, read_liberty, spares_of
from spare_assignment import (CAUSES, Assignment, Change, Design, Simulation, conditions, rebuilt,
                              simple_table, sum_of_products)

OUTPUTS = {"SDFH": "QN"}
CLOCK_GATES = {"decision": "u_decision.u_cg_decision.u_icg", "held": "u_stat_xfer.u_cg_held.u_icg",
               "capture": "u_stat_xfer.u_cg_capture.u_icg"}


# ------------------------------------------------------------------------------
#  Routed nets
# ------------------------------------------------------------------------------
def routed_layers(path):
    """The metal layers of each net's routing."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        raise Failure(f"{path}: no NETS section")
    layers = {}
    for entry in match.group(1).split(";")[:-1]:
        fields = entry.split()
        if len(fields) < 2:
            continue
        layers[fields[1].replace("\\", "")] = {int(level) for level in
                                               re.findall(r"(?:ROUTED|NEW|FIXED)\s+M(\d)", entry)}
    return layers


def clock_tree(design, gate):
    """Nets of a gated clock's tree and the flops on each of its leaves."""
    root = design.net_of(gate, "GCLK")
    nets, leaves, pending = set(), collections.defaultdict(list), [root]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in design.nets[net]:
            if inst == "PIN" or inst not in design.components:
                continue
            master = design.components[inst][0]
            if master.startswith("SDFH") and pin == "CLK":
                leaves[net].append(inst)
            elif not master.startswith(("SDFH", "ICG", "fakeram")):
                output = design.pins[inst].get("Y")
                if output is not None:
                    pending.append(output)
    if not leaves:
        raise Failure(f"the clock of {gate} reaches no flop")
    return leaves


# ------------------------------------------------------------------------------
#  The change
# ------------------------------------------------------------------------------
def build_change(design, simulation, values, signals, usable, bound):
    """Cells of the change. Every new flop holds the polarity of its RTL
    register: a flop's QN carries the inverse, which the next gate takes."""
    change = Change()
    change.drives = {}
    change.clocks = {}
    change.copied = {}
    decision = [inst for inst, (master, _, _) in design.components.items()
                if inst.startswith("u_decision.") and master.startswith("SDFH")]
    held_word = [design.register(f"u_stat_xfer.held[{index}]") for index in range(10)]
    destination = [design.register(f"u_stat_xfer.dst_data[{index}]") for index in range(10)]

    def copied(name, wanted, beside):
        """A condition that only nets above the rerouted layers carry, made
        again from the inputs of one such net's driver."""
        for net, level in signals[name]:
            driver = design.drivers.get(net)
            if driver is None:
                continue
            inst, pin = driver
            master = design.components[inst][0]
            function = design.cells.get(master, {}).get("pins", {}).get(pin, {}).get("function")
            if not function:
                continue
            try:
                terms = sum_of_products(function)
            except Failure:
                continue
            inputs = simulation.inputs(inst)
            if not all(positive and usable(inputs.get(literal, "")) for term in terms for literal, positive in term):
                continue
            label = re.sub(r"\W+", "_", name)
            value = change.logic(f"{label}_copy", [[("net", inputs[literal]) for literal, _ in term] for term in terms],
                                 f"{name}, copied from {inst} ({master})")
            for cell in change.cells:
                if cell.startswith(f"{label}_copy_"):
                    change.cells[cell]["beside"] = list(beside)
            change.copied[name] = (net, inst, master)
            if level == wanted:
                return value
            return change.add(f"{label}_invert", "INV", {"A": value}, f"{name}, inverse", beside=beside)
        return None

    def reach(name, polarity, beside):
        points = [design.place(inst) for net, level in signals[name] if level == polarity and usable(net)
                  for inst, _ in design.nets[net] if inst != "PIN" and inst in design.components]
        targets = [design.place(inst) for inst in beside]
        return min((abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in points for b in targets), default=math.inf)

    def source(name, beside, wanted=True, key=None):
        """A condition at the wanted polarity for cells beside the given
        ones: a net within the bound, else a spare inverter on the other
        polarity, else a spare beside the nearest net that drives a new long
        net to them."""
        entry = (name, wanted, key)
        if entry in change.sources:
            return change.sources[entry]
        label = re.sub(r"\W+", "_", name) + ("" if key is None else f"_{key}")
        if reach(name, wanted, beside) <= bound:
            found = ("signal", name, wanted)
        elif reach(name, not wanted, beside) <= bound:
            found = change.add(f"{label}_invert", "INV", {"A": ("signal", name, not wanted)},
                               f"{name}, {'true' if wanted else 'inverse'}", beside=beside)
        elif any(usable(net) for net, _ in signals[name]):
            polarity = wanted if reach(name, wanted, beside) < math.inf else not wanted
            change.far.add(f"{label}_tap")
            found = change.add(f"{label}_tap", "BUF" if polarity == wanted else "INV",
                               {"A": ("signal", name, polarity)},
                               f"{name}, tapped {reach(name, polarity, beside):.0f} um away")
        else:
            found = copied(name, wanted, beside)
            if found is None:
                raise Failure(f"no net that the change may tap carries {name}, nor the inputs of its driver")
        change.sources[entry] = found
        return found

    def cells_of(sources):
        found = []
        for source in sources:
            nets = ([net for net, _ in signals[source[1]] if usable(net)] if source[0] == "signal"
                    else [source[1]] if source[0] == "net" else [])
            found += [inst for net in nets for inst, _ in design.nets[net]
                      if inst != "PIN" and inst in design.components]
        return found

    # Cause registers on the decision unit's gated clock. Each cause keeps
    # its own select and reset inverters, so that its cells stay together.
    for index, name in enumerate(CAUSES):
        if signals[name]:
            inverse = source(name, decision, False)
        else:
            value = rebuilt(design, simulation, values, change, name, index)
            inverse = change.add(f"cause_invert_{index}", "INV", {"A": value}, f"{name}, inverse", beside=decision)
        inputs = [source for cell in change.cells.values() if cell["purpose"].startswith(name)
                  for source in cell["inputs"].values()]
        if inverse[0] == "signal":
            inputs.append(inverse)
        beside = cells_of(inputs) or decision
        if inverse[0] == "new" and inverse[1] in change.far:
            beside = decision
        select = source("deciding", beside, True, index)
        select_inverse = source("deciding", beside, False, index)
        reset = source("core reset_n", beside, False, index)
        hold = change.add(f"cause_hold_{index}", "AO22",
                          {"A1": select, "A2": inverse, "B1": select_inverse, "B2": ("new", f"cause_{index}")},
                          f"{name}: next value inverted", beside=beside)
        clear = change.add(f"cause_next_{index}", "NOR2", {"A": reset, "B": hold},
                           f"{name}: cleared in core reset", beside=beside)
        change.add(f"cause_{index}", "SDFH", {"D": clear}, f"WAKE_CAUSE[{index}] cause register", beside=beside)
        change.clocks[f"cause_{index}"] = "decision"

    # Held word and destination copy of the status crossing
    for index in range(5):
        value = change.add(f"held_invert_{index}", "INV", {"A": ("new", f"cause_{index}")},
                           f"WAKE_CAUSE[{index}] at the held word", beside=held_word, long_inputs=["A"])
        change.add(f"held_{index}", "SDFH", {"D": value}, f"held word bit of WAKE_CAUSE[{index}]", beside=held_word)
        change.clocks[f"held_{index}"] = "held"
        clear = change.add(f"destination_next_{index}", "NOR2",
                           {"A": source("fabric reset", destination), "B": ("new", f"held_{index}")},
                           f"destination bit {index}: cleared in fabric reset", beside=destination)
        change.add(f"destination_{index}", "SDFH", {"D": clear}, f"destination bit of WAKE_CAUSE[{index}]",
                   beside=destination)
        change.clocks[f"destination_{index}"] = "capture"

    # Read data: hrdata[10 + i] also takes WAKE_CAUSE[i] on a read of LAST
    reader = [design.register("u_ahb.hrdata[10]")]
    if any(usable(net) for net, _ in signals["LAST read"]):
        last_read = source("LAST read", reader)
    else:
        last_read = change.add("last_read", "AND2", {"A1": source("LAST decode", reader),
                                                     "A2": source("read accepted", reader), "B": ("tie", 0)},
                               "read of LAST accepted", beside=reader)
    for index in range(5):
        flop = design.register(f"u_ahb.hrdata[{10 + index}]")
        value = change.add(f"read_invert_{index}", "INV", {"A": ("new", f"destination_{index}")},
                           f"WAKE_CAUSE[{index}] at the register file", beside=[flop], long_inputs=["A"])
        merge = f"read_merge_{index}"
        change.add(merge, "AO21", {"A1": last_read, "A2": value, "B": ("net", design.net_of(flop, "D"))},
                   f"hrdata[{10 + index}] next value", beside=[flop])
        change.drives[merge] = [(flop, "D")]
    return change


# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
def nearest_net(design, nets, point):
    best = None
    for net in nets:
        for inst, _ in design.nets[net]:
            if inst == "PIN" or inst not in design.components:
                continue
            place = design.place(inst)
            distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, net)
    if best is None:
        raise Failure(f"none of {sorted(nets)[:3]} has a placed cell")
    return best


def scan_links(design, change, assignment, usable, bound):
    """Each new flop joins the clock leaf nearest to it, and goes into the
    chain ahead of the nearest flop of that leaf whose scan input, scan
    enable and clock nets the change may reroute."""
    trees = {kind: clock_tree(design, gate) for kind, gate in CLOCK_GATES.items()}
    taken = set()
    links = {}
    for cell, kind in change.clocks.items():
        spare = assignment.chosen[cell]
        point = design.place(spare)
        best = None
        for leaf, flops in trees[kind].items():
            if not usable(leaf):
                continue
            for flop in flops:
                if flop in taken or flop.startswith("spare_"):
                    continue
                scan_in = design.pins[flop].get("SI")
                scan_enable = design.pins[flop].get("SE")
                if scan_in is None or scan_enable is None or not usable(scan_in) or not usable(scan_enable):
                    continue
                place = design.place(flop)
                distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, leaf, flop, scan_in, scan_enable)
        if best is None or best[0] > bound:
            raise Failure(f"no flop of the {kind} clock within {bound:.0f} um of {spare} to stitch {cell} ahead of")
        taken.add(best[2])
        links[cell] = best
    return links


def spare_pins(master, pin):
    """Pins of a spare for a pin of the function that it takes: an AO22 in
    the place of an AO21 has B2 on the B1 net."""
    if master.startswith("AO22") and pin == "B":
        return ["B1", "B2"]
    return [pin]


def edits(design, change, assignment, repeaters, links, signals, usable):
    """Connection lines for the change stage and the table rows."""
    lines = []
    rows = []
    net_of = {}
    for cell, spare in assignment.chosen.items():
        function = change.cells[cell]["function"]
        net_of[cell] = f"wake_{cell}"
        lines.append(f"net {net_of[cell]}")
        lines.append(f"connect {spare} {OUTPUTS.get(function, 'Y')} {net_of[cell]}")

    # A long new net runs through its repeaters.
    feeds = {}
    for driver, load, _, names, _ in repeaters:
        previous = net_of[driver]
        for number, (spare, _) in enumerate(names):
            net = f"wake_{driver}_to_{load}_{number}"
            lines.append(f"net {net}")
            lines.append(f"connect {spare} A {previous}")
            lines.append(f"connect {spare} Y {net}")
            rows.append([f"repeater {number} of {driver} to {load}", spare, design.components[spare][0],
                         f"A {previous}, Y {net}", ""])
            previous = net
        feeds[(driver, load)] = previous

    for cell, spare in assignment.chosen.items():
        entry = change.cells[cell]
        point = design.place(spare)
        wiring = []
        for pin, source in entry["inputs"].items():
            if source[0] == "tie":
                net = design.pins[spare].get(pin)
                wiring.append(f"{pin} {net} (tie, kept)")
                continue
            if source[0] == "signal":
                candidates = [net for net, level in signals[source[1]] if level == source[2] and usable(net)]
                _, net = nearest_net(design, candidates, point)
            elif source[0] == "net":
                net = source[1]
            else:
                net = feeds.get((source[1], cell), net_of[source[1]])
            for target in spare_pins(design.components[spare][0], pin):
                lines.append(f"connect {spare} {target} {net}")
                wiring.append(f"{target} {net}")
        if cell in links:
            _, leaf, flop, scan_in, scan_enable = links[cell]
            lines.append(f"connect {spare} CLK {leaf}")
            lines.append(f"connect {spare} SE {scan_enable}")
            lines.append(f"connect {spare} SI {scan_in}")
            lines.append(f"connect {flop} SI {net_of[cell]}")
            wiring.append(f"CLK {leaf}, SE {scan_enable}, SI {scan_in}, ahead of {flop}")
        for inst, pin in change.drives.get(cell, []):
            lines.append(f"connect {inst} {pin} {net_of[cell]}")
        wiring.append(f"{OUTPUTS.get(entry['function'], 'Y')} {net_of[cell]}")
        for inst, pin in change.drives.get(cell, []):
            wiring.append(f"drives {inst}/{pin}")
        distance = max((value for value, _ in assignment.result[cell][1]), default=0.0)
        rows.append([cell, spare, design.components[spare][0], ", ".join(wiring), f"{distance:.1f}"])
    return lines, rows


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("edits")
    parser.add_argument("rst")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--bound", type=float, default=30.0, help="largest distance of a spare from what it joins, um")
    parser.add_argument("--top-layer", type=int, default=4, help="highest metal of a net that the change reroutes")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    args = parser.parse_args()

    try:
        raw = read_def(args.def_file, with_nets=True)
        design = Design(raw, read_liberty(args.lib_dir))
        layers = routed_layers(args.def_file)
        spares = spares_of(design.components)
        if not spares:
            raise Failure(f"{args.def_file}: no spare cells")

        def usable(net):
            pins = design.nets.get(net, [])
            return (bool(layers.get(net)) and max(layers[net]) <= args.top_layer
                    and not any(inst == "PIN" for inst, _ in pins))

        simulation = Simulation(design)
        values = conditions(design, simulation)
        signals = {name: simulation.equal_nets(value) for name, value in values.items()}
        change = build_change(design, simulation, values, signals, usable, args.bound)
        tapped = {name: [(net, level) for net, level in nets if usable(net)] for name, nets in signals.items()}
        assignment = Assignment(design, spares, change, tapped, args.bound)
        assignment.run()
        repeaters = assignment.repeaters()
        links = scan_links(design, change, assignment, usable, args.bound)
        lines, rows = edits(design, change, assignment, repeaters, links, tapped, usable)
    except (Failure, OSError, KeyError) as error:
        print(f"WAKE CAUSE CHANGE FAIL: {error}")
        return 1

    failures = []
    for cell, (spare, distances) in assignment.result.items():
        for distance, label in distances:
            if distance > args.bound:
                failures.append(f"{cell} on {spare} lies {distance:.1f} um from {label}")
    for driver, load, _, names, _ in repeaters:
        for spare, offset in names:
            if offset > args.bound:
                failures.append(f"repeater {spare} lies {offset:.1f} um off the net from {driver} to {load}")
    flops = sum(1 for cell in change.cells.values() if cell["function"] == "SDFH")
    gates = len(change.cells) - flops
    buffers = sum(len(names) for _, _, _, names, _ in repeaters)
    worst = max(max((value for value, _ in distances), default=0.0) for _, distances in assignment.result.values())

    with open(args.edits, "w") as output:
        output.write(f"# Generated by scripts/wake_cause_change.py from {args.def_file}\n")
        output.write("\n".join(lines) + "\n")

    signal_rows = []
    for name in values:
        nets = sorted(tapped[name])
        text = ", ".join(f"{net} ({'true' if level else 'inverse'})" for net, level in nets[:4]) or "none"
        if len(nets) > 4:
            text += f" and {len(nets) - 4} more"
        signal_rows.append([name, text])
    chain_rows = [[cell, flop, leaf, f"{distance:.1f}"] for cell, (distance, leaf, flop, _, _) in links.items()]

    source = args.def_file + (f" of run {args.run}" if args.run else "")
    title = args.rst.rsplit("/", 1)[-1]
    rule = "=" * 78
    with open(args.rst, "w") as output:
        output.write(f"..\n   {rule}\n    {title}  WAKE_CAUSE wired from the spares\n   {rule}\n")
        output.write(f"   Generated by scripts/wake_cause_change.py from {source}.\n   Do not edit.\n\n")
        output.write(f"The change takes {flops} flops, {gates} gates and {buffers} repeaters from the spares. "
                     f"Every cell lies within {worst:.1f} um of what it joins, against a bound of "
                     f"{args.bound:.0f} um (Manhattan distance between cell centres, to the nearest cell of an "
                     f"existing net). Only nets routed on M1 to M{args.top_layer} and not on a port are tapped "
                     f"or rerouted.\n\n")
        output.write(f"The nets that carry each condition were found by simulating the routed netlist over "
                     f"random patterns of every flop and input port:\n\n")
        output.write(simple_table(["Condition", "Nets that may be tapped"], signal_rows))
        if change.rebuilt:
            entry = change.rebuilt
            output.write(f"\nNo net carries '{entry['condition']}'. The gate {entry['gate']} ({entry['master']}) "
                         f"carries it with input {entry['held']} at {entry['level']}, so its other inputs feed "
                         f"the spares that rebuild it.\n")
        output.write("\nEach new cell, its spare, its connections and its largest distance in um from what it "
                     "joins are listed below. An AO21 in the place of an AND gate keeps B on its tie cell.\n\n")
        output.write(simple_table(["New cell", "Spare", "Master", "Connections", "Distance"], rows))
        output.write("\nEach new flop joins the scan chain ahead of a flop of its own clock leaf:\n\n")
        output.write(simple_table(["New flop", "Ahead of", "Clock leaf", "Distance"], chain_rows))

    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"WAKE CAUSE CHANGE {verdict}: {flops} flops, {gates} gates, {buffers} repeaters, "
          f"farthest {worst:.1f} um against {args.bound:.0f} um, {len(lines)} edit lines")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
