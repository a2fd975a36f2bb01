# ==============================================================================
#  placed_design.py  DEF and Liberty readers for the spare scripts
# ==============================================================================

import glob
import gzip
import os
import re

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
KINDS = ["inv", "buf", "nand", "nor", "ao", "oa", "xor", "mux", "flop", "tie"]


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, with_nets=False):
    """Die, units and placed components (um), and the nets' pins if asked."""
    with open(need_file(path)) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "nets": {}}

    for entry in section(text, "COMPONENTS", path).split(";")[:-1]:
        fields = entry.split()
        if not fields:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if fields[0] != "-" or len(fields) < 3:
            raise Failure(f"{path}: unparsed component: {entry.strip()[:80]}")
        if place is None:
            continue
        design["components"][plain(fields[1])] = (fields[2], int(place.group(2)) / scale, int(place.group(3)) / scale)

    if with_nets:
        for entry in section(text, "NETS", path).split(";")[:-1]:
            head = entry.split("+", 1)[0]
            fields = head.split()
            if not fields:
                continue
            if fields[0] != "-":
                raise Failure(f"{path}: unparsed net: {entry.strip()[:80]}")
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["nets"][plain(fields[1])] = pins
    return design


def spares_of(components):
    """Spare cells by name with their grid cell and kind."""
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if match and match.group(3) in KINDS:
            spares[name] = {"column": int(match.group(1)), "row": int(match.group(2)), "kind": match.group(3),
                            "master": master, "x": x, "y": y}
        elif name.startswith("spare_"):
            raise Failure(f"spare {name} is not named spare_<column>_<row>_<kind><index>")
    return spares


def unit_of(name):
    """Unit of a cell of the design, or None for cells the layout tool added."""
    if "." not in name:
        return None
    first = name.split(".")[0]
    return first if first.startswith(("u_", "g_lane")) else None


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
def liberty_files(lib_dir):
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(lib_dir, "fakeram_*.lib")))
    if not files:
        raise Failure(f"no Liberty files in {lib_dir}")
    return files


def read_liberty(lib_dir):
    """Area of each cell and the direction and function of its pins."""
    cells = {}
    for path in liberty_files(lib_dir):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell \(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": 0.0, "pins": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"area : ([0-9.eE+-]+)", line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = re.match(r"pin \(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                match = re.match(r"bus \(", line)
                if match:
                    pin = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction : (\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function : \"(.*)\"", line)
                if match:
                    pin["function"] = match.group(1)
    if not cells:
        raise Failure(f"no cells read from {lib_dir}")
    return cells
