#!/usr/bin/env python3
# ==============================================================================
#  make_case.py  Routed DEF with an unnamed buffer or no nets
# ==============================================================================
"""Copy a routed DEF with its first hold buffer renamed to a name that no step
of the flow gives (unnamed), or without its NETS section (no-nets).

    tests/cases/buffer_kinds/make_case.py unnamed FINAL_DEF OUT_DEF
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=["unnamed", "no-nets"])
    parser.add_argument("final_def")
    parser.add_argument("out_def")
    args = parser.parse_args()

    with open(args.final_def) as handle:
        text = handle.read()

    if args.case == "unnamed":
        match = re.search(r"^    - (hold(\d+)) ", text, re.M)
        if match is None:
            sys.exit(f"{args.final_def}: no hold buffer")
        text, renamed = re.subn(rf"(?<=[\s(]){match.group(1)}(?=\s)", f"extra{match.group(2)}", text)
        print(f"{match.group(1)} renamed to extra{match.group(2)} in {renamed} places")
    else:
        text, removed = re.subn(r"^NETS \d+ ;\n.*?^END NETS\n", "", text, flags=re.M | re.S)
        if not removed:
            sys.exit(f"{args.final_def}: no NETS section")
        print("NETS section removed")

    with open(args.out_def, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
