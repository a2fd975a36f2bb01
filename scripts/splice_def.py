#!/usr/bin/env python3
# ==============================================================================
#  splice_def.py  Routed nets of one DEF spliced into another
# ==============================================================================
"""Replace the statements of the listed nets in a DEF's NETS section with
those of a second DEF, in which they were routed.

    scripts/splice_def.py BASE.def ROUTED.def NETS.txt OUT.def
"""

import re
import sys


def statements(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"SPLICE FAIL: {path} has no NETS section")
    found = {}
    order = []
    for entry in re.split(r"(?<=;)\n(?=\s*- )", match.group(2).rstrip("\n")):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        raise SystemExit(f"SPLICE FAIL: {path} holds {len(order)} of {match.group(1)} nets")
    return match, found, order


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    with open(base_path) as handle:
        base = handle.read()
    with open(routed_path) as handle:
        routed = handle.read()
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]

    # DEF escapes brackets in names, the net list does not.
    def escaped(name):
        return re.sub(r"([\[\]$/])", r"\\\1", name)

    match, base_nets, order = statements(base, base_path)
    _, routed_nets, _ = statements(routed, routed_path)
    missing = []
    for name in names:
        key = name if name in base_nets else escaped(name)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets.get(key, "").split("+")[0]))
        if key not in base_nets or key not in routed_nets or (pins > 1 and "+ ROUTED" not in routed_nets[key]):
            missing.append(name)
            continue
        base_nets[key] = routed_nets[key]
    if missing:
        raise SystemExit(f"SPLICE FAIL: {len(missing)} nets with two or more pins not routed, first {missing[0]}")

    body = "\n".join(base_nets[name] for name in order) + "\n"
    spliced = base[:match.start(2)] + body + base[match.end(2):]
    with open(out_path, "w") as handle:
        handle.write(spliced)
    print(f"SPLICE PASS: {len(names)} nets from {routed_path}")


if __name__ == "__main__":
    main()
