#!/usr/bin/env python3
# ==============================================================================
#  make_bad_input.py  Faulty copies of the design for the checks
# ==============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path or not os.path.isfile(path):
        fail(f"no file at {path}")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def instance_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(" " + escaped)
    if start < 0:
        fail(f"no instance {name}")
    end = text.find(");", start)
    return start, end


# ------------------------------------------------------------------------------
#  Cases
# ------------------------------------------------------------------------------
# dec_mcs loses its reset and stays unknown until the first decision
def lost_reset_rtl(arguments):
    entries = read(os.path.join(ROOT, arguments.rtl_list)).split()
    sources = [entry for entry in entries if entry.endswith("/rca_decision.sv")]
    if len(sources) != 1:
        fail(f"{arguments.rtl_list} names rca_decision.sv {len(sources)} times")
    text = read(os.path.join(ROOT, sources[0]))
    line = re.compile(r"^\s*dec_mcs\s*<=\s*'0;\n", re.M)
    if not line.search(text):
        fail(f"the reset of dec_mcs is not in {sources[0]}")
    copy = os.path.join(arguments.out, "rca_decision.sv")
    write(copy, line.sub("", text, count=1))
    files = []
    for entry in entries:
        files.append(copy if entry == sources[0] else os.path.join(ROOT, entry))
    write(os.path.join(arguments.out, "files.f"), "\n".join(files) + "\n")


# The flop of dec_mcs[0] gets no clock, so its reset never acts
def lost_reset_netlist(arguments):
    text = read(arguments.netlist)
    match = re.search(r"\\(u_decision\.dec_mcs\[0\]\S*) ", text)
    if not match:
        fail("no flop of dec_mcs[0] in the netlist")
    start, end = instance_span(text, match.group(1))
    statement, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", text[start:end], count=1)
    if count != 1:
        fail(f"{match.group(1)} has no CLK pin")
    write(os.path.join(arguments.out, "rca_lost_reset.v"), text[:start] + statement + text[end:])
    print(f"clock removed from {match.group(1)}")


# The last flop of one chain takes its SI from a constant
def broken_link(arguments):
    last = None
    for line in read(arguments.chains).splitlines():
        found = re.match(r"\s*(\d+)\s+\S+\s+\d+ flops, first \S+, last (\S+)", line)
        if found and int(found.group(1)) == arguments.chain:
            last = found.group(2).replace("\\[", "[").replace("\\]", "]")
    if last is None:
        fail(f"chain {arguments.chain} is not in {arguments.chains}")
    text = read(arguments.netlist)
    start, end = instance_span(text, last)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
    if count != 1:
        fail(f"{last} has no SI pin")
    write(os.path.join(arguments.out, "rca_broken_chain.v"), text[:start] + statement + text[end:])
    print(f"chain {arguments.chain} cut before {last}")


# Every RVT cell renamed to SLVT
def slvt_over(arguments):
    text, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", read(arguments.netlist))
    if count == 0:
        fail("no RVT cell in the netlist")
    write(os.path.join(arguments.out, "rca_slvt.v"), text)
    print(f"{count} RVT cells renamed to SLVT")


# The power report of a sign-off run cut in the middle of a line, with the
# run's other files linked beside it
def truncated_power(arguments):
    source = os.path.abspath(arguments.run)
    text = read(os.path.join(source, "power", "instances.tsv"))
    lines = text.splitlines(keepends=True)
    if len(lines) < 3:
        fail("the power report has fewer than two instances")
    middle = len(lines) // 2
    cut = "".join(lines[:middle]) + lines[middle][: len(lines[middle]) // 2]
    write(os.path.join(arguments.out, "power", "instances.tsv"), cut)
    for entry in ("activity", "layout", "report.json"):
        link = os.path.join(arguments.out, entry)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(source, entry), link)
    print(f"power report cut in line {middle + 1} of {len(lines)}")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of the design")
    parser.add_argument("case", choices=["lost-reset-rtl", "lost-reset-netlist", "broken-link", "slvt-over",
                                         "truncated-power"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-list", default="rtl/files.f")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--run")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    if arguments.case == "truncated-power":
        if not (arguments.run and os.path.isdir(arguments.run)):
            fail(f"no sign-off run at {arguments.run}")
    elif arguments.case != "lost-reset-rtl" and not (arguments.netlist and os.path.isfile(arguments.netlist)):
        fail(f"no netlist at {arguments.netlist}")
    {"lost-reset-rtl": lost_reset_rtl, "lost-reset-netlist": lost_reset_netlist,
     "broken-link": broken_link, "slvt-over": slvt_over,
     "truncated-power": truncated_power}[arguments.case](arguments)


if __name__ == "__main__":
    main()
