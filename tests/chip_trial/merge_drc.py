# ==============================================================================
#  merge_drc.py  Merged GDS of the trial and DRC at the quarter
# ==============================================================================
"""Usage: merge_drc.py TRIAL.def TECH.lef ABSTRACT.lef BLOCK.gds OUT_DIR [ABSTRACT.lef BLOCK.gds ...]

The first block is the one under trial, and the pairs after OUT_DIR are the
other blocks that the trial holds."""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELLS_LEF = f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef"
CELLS_GDS = f"{PLATFORM}/gds/asap7sc7p5t_28_R_220121a.gds"
DECK = f"{PLATFORM}/drc/asap7.lydrc"
DBU = 0.00025

# The window is the quarter and a margin inside the L along its two edges.
# The layout is clipped 1 um wider, so the markers that the cut itself makes
# stay outside the window.
MARGIN = 3.0
CLIP = 1.0

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
          "V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Merge
# ------------------------------------------------------------------------------
def macro_of(abstract):
    with open(abstract) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                return words[1]
    fail(f"{abstract} holds no macro")


def same_cells(blocks):
    """Cells that two blocks' GDS files both hold must be the same, or the
    merge would keep one block's version for both."""
    layouts = []
    for abstract, gds in blocks:
        layout = db.Layout()
        layout.read(gds)
        layouts.append((gds, layout))
    shared = 0
    for index, (first_gds, first) in enumerate(layouts):
        for second_gds, second in layouts[index + 1:]:
            names = {cell.name for cell in first.each_cell()} & {cell.name for cell in second.each_cell()}
            for name in sorted(names):
                difference = db.LayoutDiff()
                if not difference.compare(first.cell(name), second.cell(name), db.LayoutDiff.Silent):
                    fail(f"cell {name} differs between {first_gds} and {second_gds}")
            shared += len(names)
    return shared


def merge(trial_def, tech_lef, blocks, out_gds):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = DBU
    # The reader takes LEF paths relative to the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in [tech_lef, CELLS_LEF] + [lef for lef, gds in blocks]]
    config.read_all_layers = False
    config.layer_map = db.LayerMap.from_string("\n".join(f"{name} : {number}/0" for name, number in LAYERS.items()))
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.dbu = DBU
    layout.read(trial_def, options)
    top = layout.top_cell()

    # The cells and the blocks take their own GDS in place of their LEF shapes.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in [CELLS_GDS] + [gds for lef, gds in blocks]:
        layout.read(gds, replace)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        fail(f"the merged layout has top cells {tops}")

    # Each block keeps a cell of its own name, with the shapes of its own GDS.
    for lef, gds in blocks:
        name = macro_of(lef)
        own = db.Layout()
        own.read(gds)
        if layout.cell(name) is None or layout.cell(name).bbox().empty():
            fail(f"the GDS of {name} did not replace its abstract")
        if [cell.name for cell in own.top_cells()] != [name]:
            fail(f"{gds} has top cells {[cell.name for cell in own.top_cells()]}, not {name}")
        merged_box = layout.cell(name).dbbox()
        own_box = own.top_cell().dbbox()
        if merged_box != own_box:
            fail(f"{name} spans {merged_box} in the merged layout and {own_box} in {gds}")
        instances = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        print(f"block {name}: {instances} instance, {merged_box.width():.3f} x {merged_box.height():.3f} um "
              f"in the merged GDS as in {os.path.basename(gds)}")
    layout.write(out_gds)
    return layout


# ------------------------------------------------------------------------------
#  Window and DRC
# ------------------------------------------------------------------------------
def window_of(abstract):
    size = None
    with open(abstract) as lef:
        text = lef.read()
    for line in text.splitlines():
        words = line.strip().rstrip(";").split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
    if size is None:
        fail(f"{abstract} gives no SIZE")
    # The quarter's corner is where the store pins on M4 and M5 end.
    inner_x = inner_y = None
    pin, layer = None, None
    for line in text.splitlines():
        words = line.strip().rstrip(";").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and pin.startswith("store_"):
            x1, y1 = map(float, words[3:5])
            if layer == "M4":
                inner_x = x1
            elif layer == "M5":
                inner_y = y1
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if inner_x is None or inner_y is None:
        fail(f"no store pins on M4 and M5 in {abstract}")
    return size, (inner_x, inner_y)


def clipped(layout, box, out_gds):
    clip = layout.clip(layout.top_cell().cell_index(), box)
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(out_gds, options)


def start_deck(gds, report):
    command = ["klayout", "-b", "-r", DECK, "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    log = open(report + ".log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)


def finish_deck(process, gds, report):
    try:
        status = process.wait(timeout=3600)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"the DRC deck ran out of time on {gds}")
    if status != 0 or not os.path.exists(report):
        fail(f"the DRC deck did not finish on {gds} (see {report}.log)")


def markers(report, window):
    """Markers of the report that touch the window, as (rule, box) pairs."""
    found = set()
    tree = ElementTree.parse(report)
    for item in tree.getroot().iter("item"):
        # One rule of the deck has a blank name.
        rule = (item.findtext("category").strip("'").split() or ["(blank)"])[0]
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(word) for word in text.replace("(", " ").replace(")", " ").replace(";", " ")
                       .replace(",", " ").replace("/", " ").split() if _number(word)]
            xs, ys = numbers[0::2], numbers[1::2]
            if not xs or not ys:
                fail(f"cannot read the marker '{text}' in {report}")
            box = (round(min(xs), 4), round(min(ys), 4), round(max(xs), 4), round(max(ys), 4))
            if box[0] < window.right and box[2] > window.left and box[1] < window.top and box[3] > window.bottom:
                found.add((rule, box))
    return found


def _number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main(trial_def, tech_lef, abstract, block_gds, out_dir, *others):
    os.makedirs(out_dir, exist_ok=True)
    blocks = [(abstract, block_gds)] + list(zip(others[0::2], others[1::2]))
    if len(blocks) > 1:
        print(f"cells: {same_cells(blocks)} cells are held by two blocks' GDS, and each is the same in both")
    (width, height), (quarter_x, quarter_y) = window_of(abstract)
    window = db.DBox(quarter_x - MARGIN, quarter_y - MARGIN, width, height)
    clip = db.DBox(window.left - CLIP, window.bottom - CLIP, width, height)
    print(f"window {window.left:.2f} {window.bottom:.2f} {window.right:.2f} {window.top:.2f} um")

    merged = merge(trial_def, tech_lef, blocks, f"{out_dir}/chip_trial.gds")
    block = db.Layout()
    block.read(block_gds)

    # Both windows are checked at once, the block alone for its own markers.
    runs = {}
    for name, layout in (("block", block), ("merged", merged)):
        gds = f"{out_dir}/{name}_window.gds"
        clipped(layout, clip.to_itype(layout.dbu), gds)
        report = f"{out_dir}/{name}_window.lyrdb"
        runs[name] = (start_deck(gds, report), gds, report)
    found = {}
    for name, (process, gds, report) in runs.items():
        finish_deck(process, gds, report)
        found[name] = markers(report, window)

    # A marker belongs to the quarter when it reaches into it, else to the
    # margin inside the L.
    def in_quarter(marker):
        box = marker[1]
        return box[2] > quarter_x and box[3] > quarter_y

    table = {}
    for name in found:
        for marker in found[name]:
            column = f"{name} {'quarter' if in_quarter(marker) else 'margin'}"
            row = table.setdefault(marker[0], {})
            row[column] = row.get(column, 0) + 1
    columns = ["block margin", "merged margin", "block quarter", "merged quarter"]
    print(f"{'Rule':20s}" + "".join(f"{column:>16s}" for column in columns))
    for rule in sorted(table):
        print(f"{rule:20s}" + "".join(f"{table[rule].get(column, 0):16d}" for column in columns))

    # The block's own markers in the window are those of the block alone, and
    # the trial must add none, in the quarter or along its edges.
    added = found["merged"] - found["block"]
    for rule, box in sorted(added):
        print(f"added: {rule} at {box}")
    if added:
        fail(f"the trial adds {len(added)} DRC markers in the quarter and along its edges")
    print(f"PASS: the trial adds no DRC marker, and the {len(found['merged'])} markers in the window "
          "are the block's own")


if __name__ == "__main__":
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        sys.exit(__doc__)
    main(*sys.argv[1:])
