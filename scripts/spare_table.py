#!/usr/bin/env python3
# ==============================================================================
#  spare_table.py  Spare cells of a DEF by region and kind
# ==============================================================================
"""Write the spare cells of a placed or final DEF as RST tables.

    scripts/spare_table.py DEF RST [--lib-dir DIR] [--run NAME]
"""

import argparse
import collections
import math
import sys

from placed_design import KINDS, Failure, read_def, read_liberty, spares_of, unit_of

ROW_HEIGHT = 0.27

# A group's region is the unit that holds most of the logic cells nearest to
# it, counted over this many cells.
NEIGHBOURS = 40
BIN = 5.0


def centre(master, x, y, cells):
    width = cells[master]["area"] / ROW_HEIGHT if master in cells else 0.0
    return x + width / 2, y + ROW_HEIGHT / 2


def nearest_unit(point, bins):
    """Unit of most of the NEIGHBOURS logic cells nearest to a point."""
    column, row = int(point[0] // BIN), int(point[1] // BIN)
    found = []
    for reach in range(0, 40):
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                if max(abs(i - column), abs(j - row)) == reach:
                    found.extend(bins.get((i, j), []))
        if len(found) >= NEIGHBOURS and reach > 0:
            break
    found.sort(key=lambda entry: math.dist(point, entry[1]))
    votes = collections.Counter(unit for unit, _ in found[:NEIGHBOURS])
    return votes.most_common(1)[0][0] if votes else "none"


def grid_cells(spares):
    by_cell = collections.defaultdict(list)
    for name, spare in spares.items():
        by_cell[(spare["column"], spare["row"])].append(name)
    return sorted(by_cell.items())


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("rst")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        cells = read_liberty(args.lib_dir)
        spares = spares_of(design["components"])
        if not spares:
            raise Failure(f"{args.def_file}: no spare cells")
        unknown = sorted({spare["master"] for spare in spares.values() if spare["master"] not in cells})
        if unknown:
            raise Failure(f"no Liberty area for {', '.join(unknown)}")
    except (Failure, OSError) as error:
        print(f"SPARE TABLE FAIL: {error}")
        return 1

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    notch_x = (die_x0 + die_x1) / 2
    bins = collections.defaultdict(list)
    for name, (master, x, y) in design["components"].items():
        unit = unit_of(name)
        if unit is not None:
            point = centre(master, x, y, cells)
            bins[(int(point[0] // BIN), int(point[1] // BIN))].append((unit, point))

    # Every group holds four flops, so a grid cell's flops count its groups.
    regions = collections.defaultdict(lambda: {"groups": 0, "kinds": collections.Counter(), "area": 0.0})
    by_cell = []
    for cell, members in grid_cells(spares):
        points = [centre(spares[name]["master"], spares[name]["x"], spares[name]["y"], cells) for name in members]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        unit = nearest_unit(middle, bins)
        half = "west half" if middle[0] < notch_x else "south-east arm"
        flops = sum(1 for name in members if spares[name]["kind"] == "flop")
        region = regions[(unit, half)]
        region["groups"] += flops // 4
        for name in members:
            region["kinds"][spares[name]["kind"]] += 1
            region["area"] += cells[spares[name]["master"]]["area"]
        by_cell.append([f"{cell[0]},{cell[1]}", unit, str(flops // 4), f"{middle[0]:.1f}, {middle[1]:.1f}",
                        str(len(members)), f"{sum(cells[spares[name]['master']]['area'] for name in members):.2f}"])

    rows = []
    total = {"groups": 0, "kinds": collections.Counter(), "area": 0.0}
    for (unit, half), region in sorted(regions.items()):
        rows.append([unit, half, str(region["groups"])] + [str(region["kinds"][kind]) for kind in KINDS]
                    + [str(sum(region["kinds"].values())), f"{region['area']:.2f}"])
        total["groups"] += region["groups"]
        total["kinds"].update(region["kinds"])
        total["area"] += region["area"]
    rows.append(["Total", "", str(total["groups"])] + [str(total["kinds"][kind]) for kind in KINDS]
                + [str(sum(total["kinds"].values())), f"{total['area']:.2f}"])

    source = args.def_file + (f" of run {args.run}" if args.run else "")
    name = args.rst.rsplit("/", 1)[-1]
    with open(args.def_file) as lines:
        top = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), "rca")
    rule = "=" * 78
    with open(args.rst, "w") as output:
        output.write(f"..\n   {rule}\n    {name}  Spare cells of {top} by region and kind\n   {rule}\n")
        output.write(f"   Generated by scripts/spare_table.py from {source}.\n   Do not edit.\n\n")
        output.write("The spare cells by the unit of the logic nearest to each group, with their count by kind "
                     "and their cell area in um2, are:\n\n")
        output.write(simple_table(["Region (nearest logic)", "Part of the L", "Groups"] + KINDS + ["Cells", "Area"],
                                  rows))
        output.write("\nEach cell of the spare grid, with the centre of its spares in um, holds:\n\n")
        output.write(simple_table(["Grid cell", "Nearest logic", "Groups", "Centre x, y", "Cells", "Area"], by_cell))

    print(f"{sum(total['kinds'].values())} spare cells in {total['groups']} groups, "
          f"{total['area']:.1f} um2, {len(regions)} regions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
