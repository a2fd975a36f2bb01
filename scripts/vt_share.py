#!/usr/bin/env python3
# ==============================================================================
#  vt_share.py  SLVT share of the cells of a netlist or DEF
# ==============================================================================

import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 28.0
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical cells carry a Vt suffix but no logic, and are left out of the count.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def masters_of_verilog(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in VERILOG_WORDS:
                yield match.group(1)


def masters_of_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif inside and words[0] == "-" and len(words) >= 3:
                yield words[2]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    arguments = parser.parse_args()

    try:
        reader = masters_of_def if arguments.design.endswith(".def") else masters_of_verilog
        counts = collections.Counter()
        others = collections.Counter()
        for master in reader(arguments.design):
            match = CELL_NAME.match(master)
            if match and not master.startswith(PHYSICAL_PREFIXES):
                counts[VT_OF_SUFFIX[match.group(1)]] += 1
            elif not match:
                others[master] += 1
    except OSError as error:
        print(f"VT SHARE FAIL: {error}")
        sys.exit(1)

    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no standard cells in {arguments.design}")
        sys.exit(1)
    print(f"{'Vt':<6}{'cells':>9}{'share':>9}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{vt:<6}{counts[vt]:>9}{100.0 * counts[vt] / total:>8.2f}%")
    print(f"{'total':<6}{total:>9}")
    if others:
        print("not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {total} cells, limit {arguments.limit_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
