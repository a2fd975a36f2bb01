#!/usr/bin/env python3
# ==============================================================================
#  buffer_count.py  Top-level buffers by kind and driven pin
# ==============================================================================

import argparse
import collections
import glob
import os
import re
import sys

from placed_design import Failure, need_file, plain, read_liberty, section

PLATFORM = "/opt/orfs/flow/platforms/asap7"

# The layout tool names every cell that it adds by the step that added it.
# The clock tree is left out, and a buffer of any other name stops the count.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|sram_clock_buffer)_")
NAME_KINDS = [
    (r"^(input|output)\d+$", "port buffers"),
    (r"^(load_slew|wire)\d+$", "slew and load repair"),
    (r"^rebuffer\d+$", "setup repair"),
    (r"^hold\d+$", "hold"),
    (r"^spare_\d+_\d+_(inv|buf)\d+$", "spare"),
    (r"^scan_en_buffer_(\d+_\d+|root)$", "scan enable tree"),
    (r"^_\d+_$", "others: top-level logic of synthesis"),
    (r"^remap\d+$", "others: logic remapped by repair"),
]
KIND_ORDER = [label for _, label in NAME_KINDS]
PIN_ORDER = ["flop D", "scan input (SI)", "scan enable (SE)", "SRAM input", "output port", "other", "several kinds"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------
def read_lef(lef_dir):
    """Class of every macro and the direction of its pins."""
    macros = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise Failure(f"no LEF files in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = macros.setdefault(fields[1], {"class": None, "pins": {}})
                elif macro is not None and fields[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif macro is not None and fields[0] == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = None
                elif pin is not None and fields[0] == "DIRECTION":
                    macro["pins"][pin] = fields[1].lower()
                elif pin is not None and fields[:2] == ["END", pin]:
                    pin = None
    return macros


def read_design(path):
    """Components as name to master, and each net's pins."""
    with open(need_file(path)) as handle:
        text = handle.read()
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";")[:-1]:
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise Failure(f"{path}: unparsed component: {entry.strip()[:80]}")
        components[plain(fields[1])] = fields[2]
    nets = {}
    for entry in section(text, "NETS", path).split(";")[:-1]:
        head = entry.split("+", 1)[0]
        fields = head.split()
        if not fields:
            continue
        if fields[0] != "-":
            raise Failure(f"{path}: unparsed net: {entry.strip()[:80]}")
        nets[plain(fields[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components or not nets:
        raise Failure(f"{path}: no components or no nets")
    return components, nets


# ------------------------------------------------------------------------------
#  Cell classes
# ------------------------------------------------------------------------------
class Cells:
    def __init__(self, liberty, lef):
        self.liberty = liberty
        self.lef = lef

    def known(self, master):
        if master in self.liberty:
            return True
        entry = self.lef.get(master)
        return entry is not None and (entry["class"] == "BLOCK" or entry["class"] in PHYSICAL_CLASSES)

    def is_macro(self, master):
        return master not in self.liberty and self.lef.get(master, {}).get("class") == "BLOCK"

    def direction(self, master, pin):
        if master in self.liberty:
            entry = self.liberty[master]["pins"].get(pin)
            return entry["direction"] if entry else None
        return self.lef.get(master, {}).get("pins", {}).get(pin)

    def buffer_kind(self, master):
        """buf or inv for a cell of one input and one output, else None."""
        if master not in self.liberty:
            return None
        pins = self.liberty[master]["pins"]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buf"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inv"
        return None

    def is_flop(self, master):
        pins = self.liberty.get(master, {}).get("pins", {})
        return any(re.search(r"\bIQN?\b", pin["function"] or "") for pin in pins.values()
                   if pin["direction"] == "output")


def kind_of(name):
    for pattern, label in NAME_KINDS:
        if re.match(pattern, name):
            return label
    return None


# ------------------------------------------------------------------------------
#  Hold buffers by the pin that they drive
# ------------------------------------------------------------------------------
def driven_pins(components, nets, cells):
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and cells.direction(components[inst], pin) == "output":
                output_net[inst] = net

    # Sinks at the end of each chain of hold buffers
    def sinks(name, seen):
        if name not in output_net:
            raise Failure(f"hold buffer {name} drives no net")
        found = []
        for inst, pin in nets[output_net[name]]:
            if inst == name:
                continue
            if inst == "PIN":
                found.append(("PIN", pin))
            elif re.match(r"^hold\d+$", inst) and inst not in seen:
                seen.add(inst)
                found += sinks(inst, seen)
            elif cells.direction(components[inst], pin) == "input":
                found.append((inst, pin))
        return found

    def pin_kind(inst, pin):
        if inst == "PIN":
            return "output port"
        master = components[inst]
        if cells.is_macro(master):
            return "SRAM input"
        if cells.is_flop(master):
            return {"D": "flop D", "SI": "scan input (SI)", "SE": "scan enable (SE)"}.get(pin, "other")
        return "other"

    table = collections.Counter()
    ends = {}
    for name in components:
        if not re.match(r"^hold\d+$", name):
            continue
        found = sinks(name, {name})
        if not found:
            raise Failure(f"hold buffer {name} reaches no pin")
        kinds = {pin_kind(inst, pin) for inst, pin in found}
        table[kinds.pop() if len(kinds) == 1 else "several kinds"] += 1
        ends[name] = found
    return table, ends


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
def simple_table(headers, rows):
    text = [list(map(str, headers))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in
                                                       zip(row[1:], widths[1:])]).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""])


def count(def_path, cells):
    components, nets = read_design(def_path)
    unknown = sorted({master for master in components.values() if not cells.known(master)})
    if unknown:
        raise Failure(f"cells with no Liberty or LEF class: {', '.join(unknown[:3])}")

    kinds = collections.defaultdict(collections.Counter)
    tree = 0
    for name, master in components.items():
        function = cells.buffer_kind(master)
        if function is None or "." in name:
            continue
        if CLOCK_TREE.match(name):
            tree += 1
            continue
        kind = kind_of(name)
        if kind is None:
            raise Failure(f"buffer {name} ({master}) has no kind by its name")
        kinds[kind][function] += 1
    pins, _ = driven_pins(components, nets, cells)
    if sum(pins.values()) != kinds["hold"]["buf"] + kinds["hold"]["inv"]:
        raise Failure("the hold buffers by pin do not add up to those by name")
    return kinds, tree, pins


def main():
    parser = argparse.ArgumentParser(description="top-level buffers by kind and driven pin")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lib-dir", default=f"{PLATFORM}/lib/NLDM")
    parser.add_argument("--lef-dir", default=f"{PLATFORM}/lef")
    parser.add_argument("--out", help="report file, beside the printed report")
    arguments = parser.parse_args()

    try:
        cells = Cells(read_liberty(arguments.lib_dir), read_lef(arguments.lef_dir))
        kinds, tree, pins = count(arguments.def_file, cells)
    except (Failure, OSError) as error:
        print(f"BUFFER COUNT FAIL: {error}")
        return 1

    rows = []
    for kind in KIND_ORDER:
        buffers, inverters = kinds[kind]["buf"], kinds[kind]["inv"]
        rows.append([kind, buffers, inverters, buffers + inverters])
    total = [sum(row[column] for row in rows) for column in (1, 2, 3)]
    rows.append(["total"] + total)
    report = [f"DEF {arguments.def_file}", "",
              "Top-level buffers and inverters outside the clock tree", "",
              simple_table(["Kind", "Buffers", "Inverters", "Cells"], rows),
              f"Clock tree cells left out: {tree}", "",
              "Hold buffers by the pin at the end of their chain", "",
              simple_table(["Pin", "Cells"], [[pin, pins[pin]] for pin in PIN_ORDER] +
                           [["total", sum(pins.values())]]),
              f"BUFFER COUNT: {total[2]} cells, {sum(pins.values())} hold buffers"]
    text = "\n".join(report)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
