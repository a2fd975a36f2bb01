#!/usr/bin/env python3
# ==============================================================================
#  make_case.py  Placed DEF without the spares of some grid cells
# ==============================================================================
"""Copy a placed DEF without the spare cells of the grid cells given, and
without their tie nets and pins.

    tests/cases/spares_removed/make_case.py PLACED_DEF OUT_DEF --cells 4,0 5,0
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed_def")
    parser.add_argument("out_def")
    parser.add_argument("--cells", nargs="+", required=True, help="grid cells as column,row")
    args = parser.parse_args()

    prefixes = tuple(f"spare_{cell.replace(',', '_')}_" for cell in args.cells)
    with open(args.placed_def) as handle:
        text = handle.read()

    def strip(section, keep):
        match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
        if match is None:
            sys.exit(f"{args.placed_def}: no {section} section")
        entries = re.split(r"(?m)^(?=    - )", match.group(2))
        kept = [entry for entry in entries if entry.strip() and keep(entry)]
        removed = sum(1 for entry in entries if entry.strip()) - len(kept)
        body = f"{section} {len(kept)} ;\n" + "".join(kept) + f"END {section}"
        return text[:match.start()] + body + text[match.end():], removed

    text, components = strip("COMPONENTS", lambda entry: not entry.split()[1].startswith(prefixes))
    if not components:
        sys.exit(f"no spares in grid cells {' '.join(args.cells)}")
    text, nets = strip("NETS", lambda entry: not entry.split()[1].startswith(prefixes))
    with open(args.out_def, "w") as handle:
        handle.write(text)
    print(f"{components} spare cells and {nets} tie nets removed from grid cells {' '.join(args.cells)}")


if __name__ == "__main__":
    main()
