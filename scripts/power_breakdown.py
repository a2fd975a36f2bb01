#!/usr/bin/env python3
# ==============================================================================
#  power_breakdown.py  Sign-off power by unit, cell kind and gate
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys
import tomllib

# Sums are in W in the report and in mW here. A total may differ from the
# report's own by rounding only.
TOLERANCE_MW = 1e-4

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["SRAM macro", "flip-flop", "clock gate", "clock buffer", "hold/repair buffer", "other logic", "filler/tap"]
CLOCK_PORTS = ["clk", "hclk"]
RESET_PORTS = ["rst_n", "hresetn"]

# Top-level cells come from the layout tool and are named by the step that
# added them.
TOP_GROUPS = [
    (r"^(clkbuf|clkload|sram_clock_buffer)", "top: clock tree"),
    (r"^hold", "top: hold buffers"),
    (r"^(rebuffer|load_slew|split|wire)", "top: repair buffers"),
    (r"^(input|output)\d", "top: port buffers"),
    (r"^scan_en_buffer", "top: scan_en tree"),
    (r"^remap", "top: remapped logic"),
    (r"^(FILLER|PHY_EDGE_ROW|TAP_TAPCELL_ROW)", "top: fillers and taps"),
]

# Spare cells are named spare_<column>_<row>_<kind><index> and draw leakage
# only, until a change wires them.
SPARE = re.compile(r"^spare_\d+_\d+_([a-z]+)\d+$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S)")
SKIPPED_STATEMENTS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6:
                raise Failure(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def unescape_tcl(text):
    return re.sub(r"\\(.)", r"\1", text)


# Every line is one pin's setting, until the loop that applies them.
def read_activity(path):
    activity = {}
    trailer = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not trailer and line.startswith("foreach "):
                trailer = True
                continue
            if trailer:
                if line.startswith("set \"::so::activity("):
                    raise Failure(f"{path}:{number}: setting after the loop")
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
            try:
                activity[unescape_tcl(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number: {line[:80]}")
    if not trailer:
        raise Failure(f"{path}: ends before the loop that applies the settings")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        raise Failure(f"no activity for pin {pin}")
    return activity[pin]


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


# Instances of a flat netlist with the single net on each pin. Buses and
# constants on a pin are kept as None.
def read_netlist(path):
    with open(need_file(path)) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = VERILOG_TOKEN.findall(text)
    instances = {}
    position = 0
    count = len(tokens)

    def expect(symbol):
        nonlocal position
        if position >= count or tokens[position] != symbol:
            seen = tokens[position] if position < count else "end of file"
            raise Failure(f"{path}: expected '{symbol}', found '{seen}' near token {position}")
        position += 1

    while position < count:
        word = tokens[position]
        if word == "endmodule":
            position += 1
            continue
        if word in SKIPPED_STATEMENTS:
            while position < count and tokens[position] != ";":
                position += 1
            expect(";")
            continue
        cell = word
        name = plain_name(tokens[position + 1]) if position + 1 < count else ""
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            depth = 1
            start = position
            while depth:
                if position >= count:
                    raise Failure(f"{path}: instance {name} is not closed")
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            expression = tokens[start:position - 1]
            if len(expression) == 1 and not expression[0][0].isdigit():
                pins[pin] = plain_name(expression[0])
            elif len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
                pins[pin] = plain_name(expression[0]) + "[" + expression[2] + "]"
            else:
                pins[pin] = None
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        if not re.match(r"^[A-Za-z_]", cell) or not name:
            raise Failure(f"{path}: unparsed statement at '{cell}'")
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------
def is_buffer(cell):
    return re.match(r"^(BUF|INV|HB|CKINV)", cell) is not None


def trace_clocks(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in ("A", "CLK", "clk"):
                loads[net].append((name, pin))

    # Every cell reached from a net, with the root port or gate of the net
    def below(net, root, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if name in seen:
                    continue
                if is_buffer(cell) and pin == "A":
                    seen[name] = root
                    stack.append(pins.get("Y"))
                elif cell.startswith("ICG") and pin == "CLK":
                    seen[name] = root
                elif pin in ("CLK", "clk"):
                    seen[name] = root

    root_of = {}
    for port in CLOCK_PORTS:
        below(port, port, root_of)
    behind = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            reached = {}
            below(pins.get("GCLK"), name, reached)
            behind[name] = reached
    return root_of, behind


# ------------------------------------------------------------------------------
#  Grouping
# ------------------------------------------------------------------------------
def unit_of(name, cell):
    parts = name.split(".")
    if SPARE.match(name):
        return "spare"
    if cell.startswith("fakeram"):
        return ".".join(part for part in parts if part != "u_macro")
    if len(parts) > 1:
        return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    for pattern, label in TOP_GROUPS:
        if re.match(pattern, name):
            return label
    return "top: other cells"


def kind_of(name, cell, clock_cells):
    if cell.startswith("fakeram"):
        return "SRAM macro"
    if re.match(r"^(FILLER|DECAP|TAPCELL)", cell):
        return "filler/tap"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "flip-flop"
    if is_buffer(cell) and name in clock_cells:
        return "clock buffer"
    if is_buffer(cell) and "." not in name:
        return "hold/repair buffer"
    return "other logic"


def register_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------
def simple_table(headers, rows, title):
    text = [list(map(str, headers))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    output = [title, "", rule, line(text[0]), rule]
    output += [line(row) for row in text[1:]]
    output += [rule, ""]
    return "\n".join(output)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="sign-off power by unit, kind and gate")
    parser.add_argument("run", help="sign-off run folder (power/, activity/, layout/, report.json)")
    parser.add_argument("--netlist", help="final netlist (default: layout/final.v of the run)")
    parser.add_argument("--limits", default="signoff/rca.limits.toml", help="limits with power.macro_mw")
    parser.add_argument("--registers", type=int, default=20, help="register groups listed")
    arguments = parser.parse_args()

    try:
        rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        instances = read_netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"))
        with open(need_file(os.path.join(arguments.run, "report.json"))) as handle:
            figures = json.load(handle).get("figures", {})
        with open(need_file(arguments.limits), "rb") as handle:
            estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        print(report(rows, activity, instances, figures, estimates, arguments.registers))
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    return 0


def report(rows, activity, instances, figures, estimates, register_count):
    # Physical cells are left out of the netlist.
    names = {row[0] for row in rows if not re.match(r"^(FILLER|DECAP|TAPCELL)", row[1])}
    missing = sorted(names - set(instances))[:3]
    if missing:
        raise Failure(f"instances of the power report not in the netlist: {', '.join(missing)}")
    missing = sorted(set(instances) - names)[:3]
    if missing:
        raise Failure(f"instances of the netlist not in the power report: {', '.join(missing)}")
    root_of, behind = trace_clocks(instances)
    clock_cells = set(root_of)
    for reached in behind.values():
        clock_cells.update(reached)
    power = {row[0]: row for row in rows}

    # Unit against kind
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    kind_totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell, clock_cells)
        table[unit_of(name, cell)][kind] += total
        entry = kind_totals[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value

    cells_total = sum(row[5] for row in rows)
    macro_cells = collections.Counter(row[1] for row in rows if row[1].startswith("fakeram"))
    for cell in macro_cells:
        if cell not in estimates:
            raise Failure(f"no power.macro_mw estimate for {cell}")
    estimate = sum(estimates[cell] * number for cell, number in macro_cells.items())
    checks = [
        ("power_mw", cells_total + estimate),
        ("internal_power_mw", sum(row[2] for row in rows)),
        ("switching_power_mw", sum(row[3] for row in rows)),
        ("leakage_power_mw", sum(row[4] for row in rows)),
        ("macro_power_mw", kind_totals["SRAM macro"][4] + estimate),
    ]
    for key, value in checks:
        if key not in figures:
            raise Failure(f"report.json has no figure {key}")
        if abs(figures[key] - value) > TOLERANCE_MW:
            raise Failure(f"{key}: the instances give {value:.4f} mW, the report {figures[key]:.4f} mW")

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    body = []
    for unit in units:
        values = [table[unit].get(kind, 0.0) for kind in KINDS]
        body.append([unit] + [mw(value) if value else "" for value in values] + [mw(sum(values))])
    body.append(["SRAM estimate"] + [mw(estimate)] + [""] * (len(KINDS) - 1) + [mw(estimate)])
    column_totals = [kind_totals[kind][4] for kind in KINDS]
    column_totals[0] += estimate
    if abs(sum(column_totals) - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure("the table does not add up to the sign-off total")
    body.append(["Total"] + [mw(value) for value in column_totals] + [mw(sum(column_totals))])
    output = [simple_table(["Unit"] + KINDS + ["Total"], body, "Power by unit and kind of cell (mW)")]

    # Kind against component
    body = []
    for kind in KINDS:
        count, internal, switching, leakage, total = kind_totals[kind]
        body.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total)])
    body.append(["SRAM estimate", sum(macro_cells.values()), "", "", "", mw(estimate)])
    body.append(["Total", len(rows), mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"]), mw(figures["power_mw"])])
    output.append(simple_table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Total"], body,
                               "Power by kind of cell (mW)"))

    # Clock tree by buffer size
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if kind_of(name, cell, clock_cells) == "clock buffer":
            entry = tree[cell]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                entry[index] += value
    body = [[cell, count, mw(internal), mw(switching), mw(leakage), mw(total)]
            for cell, (count, internal, switching, leakage, total) in sorted(tree.items(), key=lambda item: -item[1][4])]
    totals = [sum(entry[index] for entry in tree.values()) for index in range(5)]
    body.append(["Total", totals[0]] + [mw(value) for value in totals[1:]])
    output.append(simple_table(["Clock cell", "Cells", "Internal", "Switching", "Leakage", "Total"], body,
                               "Clock tree by buffer size (mW)"))

    # Spare cells
    spares = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        match = SPARE.match(name)
        if match:
            entry = spares[match.group(1)]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                entry[index] += value
    # The spares draw too little for mW, so their table is in uW.
    def uw(value):
        return f"{1000 * value:.4f}"

    body = [[kind, count, uw(internal), uw(switching), uw(leakage), uw(total)]
            for kind, (count, internal, switching, leakage, total) in sorted(spares.items())]
    totals = [sum(entry[index] for entry in spares.values()) for index in range(5)]
    body.append(["Total", totals[0]] + [uw(value) for value in totals[1:]])
    output.append(simple_table(["Spare kind", "Cells", "Internal", "Switching", "Leakage", "Total"], body,
                               "Spare cells (uW)"))

    # Clock gates
    body = []
    gated_total = 0.0
    for name in sorted(behind, key=lambda gate: -sum(power[cell][5] for cell in behind[gate] if cell in power)):
        clock_rate = pin_activity(activity, f"{name}.CLK")[0]
        enable_rate, enable_high = pin_activity(activity, f"{name}.ENA")
        gated_rate = pin_activity(activity, f"{name}.GCLK")[0]
        scan_high = pin_activity(activity, f"{name}.SE")[1]
        reached = behind[name]
        sinks = sum(1 for cell in reached if not is_buffer(instances[cell][0]))
        beneath = sum(power[cell][5] for cell in reached if cell in power) + power[name][5]
        gated_total += beneath
        body.append([re.sub(r"\.u_icg$", "", name), root_of.get(name, "none"), sinks, percent(enable_high),
                     percent(gated_rate / clock_rate if clock_rate else 0.0),
                     f"{2000 * enable_rate / clock_rate:.1f}" if clock_rate else "", percent(scan_high),
                     mw(beneath)])
    body.append(["Total", "", "", "", "", "", "", mw(gated_total)])
    output.append(simple_table(["Gate", "Clock", "Sinks", "ENA high %", "Open %", "ENA edges/1000 cycles",
                                "SE high %", "Behind mW"], body, "Clock gates"))

    # SRAM macros
    body = []
    for name in sorted(name for name, cell, *_ in rows if cell.startswith("fakeram")):
        cell, pins = instances[name]
        clock_rate = pin_activity(activity, f"{name}.clk")[0]
        root = root_of.get(name)
        gate = next((gate for gate in behind if name in behind[gate]), None)
        root_rate = pin_activity(activity, root)[0] if root else pin_activity(activity, f"{gate}.CLK")[0]
        body.append([name, cell, gate and re.sub(r"\.u_icg$", "", gate) or root,
                     percent(pin_activity(activity, f"{name}.ce_in")[1]),
                     percent(pin_activity(activity, f"{name}.we_in")[1]),
                     percent(clock_rate / root_rate), mw(power[name][2]), mw(power[name][5])])
    body.append(["Total", "", "", "", "", "", mw(sum(float(row[6]) for row in body)),
                 mw(sum(float(row[7]) for row in body))])
    output.append(simple_table(["Macro", "Cell", "Clocked by", "CE high %", "WE high %", "Clock edges %",
                                "Internal mW", "Total mW"], body, "SRAM macros"))

    # Register groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if kind_of(name, cell, clock_cells) != "flip-flop":
            continue
        clock_rate = pin_activity(activity, f"{name}.CLK")[0]
        output_pin = "QN" if f"{name}.QN" in activity else "Q"
        group = groups[register_of(name)]
        group[0] += 1
        group[1] += total
        group[2] += clock_rate / 2
        group[3] += pin_activity(activity, f"{name}.{output_pin}")[0]
    body = []
    for group in sorted(groups, key=lambda key: -groups[key][1])[:register_count]:
        count, total, edges, changes = groups[group]
        body.append([group, count, mw(total), f"{edges / count / 1e6:.0f}",
                     percent(changes / edges) if edges else ""])
    listed = sum(groups[group][1] for group in sorted(groups, key=lambda key: -groups[key][1])[:register_count])
    body.append([f"Total of {len(body)} of {len(groups)} groups", "", mw(listed), "", ""])
    output.append(simple_table(["Register", "Bits", "mW", "Edges/us", "Q changes % of edges"], body,
                               "Register groups"))

    # Workload terms
    body = [[port, f"{pin_activity(activity, port)[0]:.4g}", f"{100 * (1 - pin_activity(activity, port)[1]):.3f}"]
            for port in RESET_PORTS + ["scan_en"]]
    output.append(simple_table(["Port", "Toggles/s", "Low %"], body, "Reset and scan enable ports"))
    return "\n".join(output)


if __name__ == "__main__":
    sys.exit(main())
