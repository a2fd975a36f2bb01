# ==============================================================================
#  check_quarter.py  GDS shapes in the quarter against the abstract
# ==============================================================================
"""Usage: check_quarter.py FINAL.gds ABSTRACT.lef"""

import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
# GDS layer and datatype of each layer of the kit that a block can draw. Cuts
# are judged by the obstructions of the metals on both sides, and the device
# and implant layers by the implant obstructions.
METALS = {f"M{level}": number for level, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
CUTS = {"V0": (18, ["M1"]), "V1": (21, ["M1", "M2"]), "V2": (25, ["M2", "M3"]),
        "V3": (35, ["M3", "M4"]), "V4": (45, ["M4", "M5"]), "V5": (55, ["M5", "M6"]),
        "V6": (65, ["M6", "M7"]), "V7": (75, ["M7", "M8"]), "V8": (85, ["M8", "M9"])}
DEVICES = {"nwell": 1, "fin": 2, "gate": 7, "gcut": 10, "active": 11, "nselect": 12,
           "pselect": 13, "LIG": 16, "LISD": 17, "sdt": 88, "slvt": 97, "lvt": 98}
IMPLANTS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
PIN, LABEL = 251, 2


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------
def read_abstract(path, dbu):
    obstructions, pins = {}, {}
    section, pin, layer, size = None, None, None, None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "PIN":
                section, pin = "pin", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section in ("pin", "obs"):
                try:
                    values = [round(float(word) / dbu) for word in words[1:]]
                except ValueError:
                    fail(f"{path}, line {number}: cannot read '{line}'")
                if words[0] == "RECT":
                    shape = db.Polygon(db.Box(*values))
                else:
                    shape = db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
                target = obstructions if section == "obs" else pins.setdefault(pin, {})
                target.setdefault(layer, db.Region()).insert(shape)
            elif words[0] == "SIZE":
                size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
    if size is None:
        fail(f"{path} gives no SIZE")
    if "OVERLAP" not in obstructions:
        fail(f"{path} states no OVERLAP outline")
    return size, obstructions, pins


# ------------------------------------------------------------------------------
#  Count and cover
# ------------------------------------------------------------------------------
def main(gds, lef):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    size, obstructions, pins = read_abstract(lef, layout.dbu)

    # The quarter is the part of the box outside the OVERLAP outline.
    box = db.Region(db.Box(0, 0, *size))
    quarter = box - obstructions["OVERLAP"]
    if quarter.count() != 1 or not quarter.is_box():
        fail("the OVERLAP outline does not leave one rectangular quarter")
    quarter_box = quarter.bbox()
    print(f"quarter {quarter_box.left * layout.dbu:.3f} {quarter_box.bottom * layout.dbu:.3f} "
          f"{quarter_box.right * layout.dbu:.3f} {quarter_box.top * layout.dbu:.3f} um")

    def covering(names):
        region = box.dup()
        for name in names:
            region &= obstructions.get(name, db.Region())
        return region

    rows = []
    for name, number in list(METALS.items()) + [(n, c[0]) for n, c in CUTS.items()] + list(DEVICES.items()):
        if name in METALS:
            cover = covering([name])
        elif name in CUTS:
            cover = covering(CUTS[name][1])
        else:
            cover = covering(IMPLANTS)
        # Openings belong to the pins on the quarter's edges, which stay outside it.
        pin_shapes = db.Region()
        for layers in pins.values():
            for polygon in layers.get(name, db.Region()).each():
                if (db.Region(polygon) & quarter).is_empty():
                    pin_shapes.insert(polygon)

        for datatype in (0, PIN):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            count = covered = opened = 0
            shapes = top.begin_shapes_rec_overlapping(index, quarter_box)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    inside = db.Region(shape.polygon.transformed(shapes.trans())) & quarter
                    if not inside.is_empty():
                        count += 1
                        bare = inside - cover
                        if bare.is_empty():
                            covered += 1
                        elif not pin_shapes.is_empty() and not (bare.interacting(pin_shapes)).is_empty():
                            opened += 1
                shapes.next()
            if count:
                rows.append((name, f"{number}/{datatype}", count, covered, opened))

    print(f"{'Layer':8s} {'GDS':8s} {'Shapes':>7s} {'Covered':>8s} {'Opening':>8s} {'Bare':>6s}")
    bare_total = 0
    for name, source, count, covered, opened in rows:
        bare = count - covered - opened
        bare_total += bare
        print(f"{name:8s} {source:8s} {count:7d} {covered:8d} {opened:8d} {bare:6d}")
    if not rows:
        fail("no shape of the GDS reaches into the quarter, so nothing was compared")
    if bare_total:
        fail(f"{bare_total} shapes reach into the quarter outside the abstract's obstructions and openings")
    print(f"PASS: {sum(row[2] for row in rows)} shapes reach into the quarter and the abstract covers each")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
