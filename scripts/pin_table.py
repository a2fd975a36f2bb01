#!/usr/bin/env python3
# ==============================================================================
#  pin_table.py  Pin tables of a DEF for the integration notes
# ==============================================================================
"""Write the signal pins and the supply straps of a DEF as RST tables.

    scripts/pin_table.py DEF PINS_RST SUPPLY_RST [--run NAME]
"""

import argparse
import re
import sys

# Clock and reset names come before the AHB-Lite prefix, which they share.
INTERFACES = [
    ("FFT stream", r"fft_"),
    ("Packet strobes", r"pkt_"),
    ("Store write", r"store_"),
    ("Decision", r"dec_"),
    ("Clocks and resets", r"(clk|hclk|rst_n|hresetn)$"),
    ("AHB-Lite", r"h"),
    ("Scan", r"scan_"),
]
SUPPLY_NETS = ("VDD", "VSS")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
VERTICAL_SIDES = ("west", "east", "notch west")

# A pin's centre lies within half its depth of the edge, well under this.
EDGE_REACH = 1.0


# ------------------------------------------------------------------------------
#  Reading the DEF
# ------------------------------------------------------------------------------
def read_def(path):
    """Die box and pin entries, in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    pins = []
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place is None:
            sys.exit(f"pin {name} is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin {name} has orientation {place.group(3)}, and only N is read")
        origin_x, origin_y = (float(value) / units for value in place.group(1, 2))
        shapes = []
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (float(value) / units for value in corners)
            shapes.append((layer, origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1))
        if not shapes:
            sys.exit(f"pin {name} has no shape")
        pins.append({"name": name, "direction": DIRECTIONS[direction], "shapes": shapes})
    return die, pins


# ------------------------------------------------------------------------------
#  Sides of the L
# ------------------------------------------------------------------------------
def l_edges(die):
    """Edges of the die box less its north-east quarter."""
    x0, y0, x1, y1 = die
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    return {
        "south": ((x0, y0), (x1, y0)),
        "east": ((x1, y0), (x1, ym)),
        "notch south": ((xm, ym), (x1, ym)),
        "notch west": ((xm, ym), (xm, y1)),
        "north": ((x0, y1), (xm, y1)),
        "west": ((x0, y0), (x0, y1)),
    }


def distance_to_edge(point, edge):
    (ax, ay), (bx, by) = edge
    px, py = point
    cx = min(max(px, min(ax, bx)), max(ax, bx))
    cy = min(max(py, min(ay, by)), max(ay, by))
    return ((px - cx) ** 2 + (py - cy) ** 2) ** 0.5


def side_of(name, point, edges):
    distance, side = min((distance_to_edge(point, edge), side) for side, edge in edges.items())
    if distance > EDGE_REACH:
        sys.exit(f"pin {name} at {point[0]:.3f}, {point[1]:.3f} lies on no edge of the L")
    return side


# ------------------------------------------------------------------------------
#  Signal pins
# ------------------------------------------------------------------------------
def interface_of(name):
    for title, pattern in INTERFACES:
        if re.match(pattern, name):
            return title
    sys.exit(f"port {name} belongs to no interface")


def signal_rows(die, pins):
    edges = l_edges(die)
    groups = {}
    for pin in pins:
        if pin["name"] in SUPPLY_NETS:
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            sys.exit(f"pin {pin['name']} has shapes on {len(layers)} layers")
        x = (min(s[1] for s in pin["shapes"]) + max(s[3] for s in pin["shapes"])) / 2
        y = (min(s[2] for s in pin["shapes"]) + max(s[4] for s in pin["shapes"])) / 2
        bit = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        groups.setdefault(base, []).append({
            "index": index,
            "direction": pin["direction"],
            "layer": layers.pop(),
            "side": side_of(pin["name"], (x, y), edges),
            "position": (round(x, 3), round(y, 3)),
        })

    rows = []
    for title, _ in INTERFACES:
        for base in sorted(name for name in groups if interface_of(name) == title):
            for run in bus_runs(sorted(groups[base], key=lambda bit: bit["index"] or 0)):
                rows.append(row_of(title, base, run))
    return rows


def along(bit):
    return bit["position"][1] if bit["side"] in VERTICAL_SIDES else bit["position"][0]


def bus_runs(bits):
    """Split a bus where side, layer or direction changes, or the order turns."""
    runs = [[bits[0]]]
    for bit in bits[1:]:
        run = runs[-1]
        last = run[-1]
        same_place = all(bit[key] == last[key] for key in ("side", "layer", "direction"))
        step = along(bit) - along(last)
        same_way = len(run) < 2 or step * (along(run[1]) - along(run[0])) > 0
        if same_place and same_way and step != 0 and bit["index"] == last["index"] + 1:
            run.append(bit)
        else:
            runs.append([bit])
    return runs


def position_text(position):
    return f"{position[0]:.3f}, {position[1]:.3f}"


def row_of(title, base, run):
    first, last = run[0], run[-1]
    if first["index"] is None:
        port = f"``{base}``"
    elif len(run) == 1:
        port = f"``{base}[{first['index']}]``"
    else:
        port = f"``{base}[{first['index']}:{last['index']}]``"
    pitch = ""
    last_text = ""
    if len(run) > 1:
        steps = sorted({round(abs(along(b) - along(a)), 3) for a, b in zip(run, run[1:])})
        pitch = f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
        last_text = position_text(last["position"])
    return [title, port, first["direction"], first["side"], first["layer"],
            position_text(first["position"]), last_text, pitch]


# ------------------------------------------------------------------------------
#  Supply straps
# ------------------------------------------------------------------------------
def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["name"] not in SUPPLY_NETS:
            continue

        # Straps of one layer and span form one row.
        spans = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if y1 - y0 < x1 - x0:
                sys.exit(f"{pin['name']} has a horizontal pin shape on {layer}")
            key = (layer, round(y0, 3), round(y1, 3), round(x1 - x0, 3))
            spans.setdefault(key, []).append(round((x0 + x1) / 2, 3))
        for (layer, low, high, width), centres in sorted(spans.items(), key=lambda item: min(item[1])):
            centres.sort()
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            pitch = "" if not steps else (f"{steps[0]:.3f}" if len(steps) == 1
                                          else f"{steps[0]:.3f} to {steps[-1]:.3f}")
            rows.append([f"``{pin['name']}``", layer, str(len(centres)),
                         f"{centres[0]:.3f} to {centres[-1]:.3f}", pitch,
                         f"{width:.3f}", f"{low:.3f} to {high:.3f}"])
    missing = [net for net in SUPPLY_NETS if not any(row[0] == f"``{net}``" for row in rows)]
    if missing:
        sys.exit("no supply pins for " + ", ".join(missing))
    return rows


# ------------------------------------------------------------------------------
#  Writing RST
# ------------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_rst(path, title, source, header, rows):
    name = path.rsplit("/", 1)[-1]
    rule = "=" * 78
    with open(path, "w") as output:
        output.write(f"..\n   {rule}\n    {name}  {title}\n   {rule}\n")
        output.write(f"   Generated by scripts/pin_table.py from {source}.\n   Do not edit.\n\n")
        output.write(simple_table(header, rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("pins_rst")
    parser.add_argument("supply_rst")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    source = args.def_file + (f" of run {args.run}" if args.run else "")

    rows = signal_rows(die, pins)
    write_rst(args.pins_rst, "Signal pins of rca by interface", source,
              ["Interface", "Port", "Dir", "Side", "Layer", "First x, y (um)", "Last x, y (um)", "Pitch (um)"],
              rows)

    straps = supply_rows(pins)
    write_rst(args.supply_rst, "Supply pins of rca", source,
              ["Net", "Layer", "Straps", "Centre x (um)", "Pitch (um)", "Width (um)", "Span y (um)"],
              straps)

    signals = sum(1 for pin in pins if pin["name"] not in SUPPLY_NETS)
    print(f"{signals} signal pins in {len(rows)} rows, {len(straps)} rows of supply straps")


if __name__ == "__main__":
    main()
