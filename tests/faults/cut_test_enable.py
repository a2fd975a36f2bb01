#!/usr/bin/env python3
# ==============================================================================
#  cut_test_enable.py  Netlist copy with one clock gate's SE tied low
# ==============================================================================

import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with one clock gate's SE tied low")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--gate", default="u_estimator.u_cg_datapath.u_icg")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Instance statement of the gate
    name = text.find(" \\" + arguments.gate + " ")
    if name < 0:
        fail(f"no instance {arguments.gate}")
    start = text.rfind("\n", 0, name) + 1
    end = text.find(");", name)
    statement = text[start:end]
    if not re.match(r"\s*ICG\w+ ", statement):
        fail(f"{arguments.gate} is not a clock gate cell")

    statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", statement, count=1)
    if count != 1:
        fail(f"{arguments.gate} has no SE pin")

    # A new file replaces the old name, so a netlist that the copy shares
    # through a hard link is left whole.
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    os.replace(arguments.out + ".new", arguments.out)
    print(f"SE of {arguments.gate} tied to 0 in {arguments.out}")


if __name__ == "__main__":
    main()
