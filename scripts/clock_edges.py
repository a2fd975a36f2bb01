#!/usr/bin/env python3
# ==============================================================================
#  clock_edges.py  Gated clock edges against work on the workload
# ==============================================================================
import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH_LIST = "tb/files.f"
ICG_MODEL = "tests/xcheck/icg_model.sv"
EDGE_COUNTERS = "tests/edges/rca_clock_edges.sv"
STREAM_COUNTERS = "tests/edges/rca_stream_edges.sv"

STORE_BANKS = [f"u_store.u_bank_{index}" for index in range(4)]
LTF_MACROS = [f"u_estimator.u_ltf_ram_{index}" for index in range(3)]
LTF_GATE = "u_estimator.u_cg_ltf"
STREAM_GATE = "u_estimator.u_cg_stream"

SRAM_LINE = re.compile(r"^CLOCK EDGES sram rca_tb\.dut\.(\S+)\.u_clock_edges "
                       r"edges (\d+) accesses (\d+) enabled (\d+)$")
GATE_LINE = re.compile(r"^CLOCK EDGES gate rca_tb\.dut\.(\S+)\.u_gate_opens edges (\d+) opens (\d+)$")
UNIT_LINE = re.compile(r"^CLOCK EDGES unit rca_tb\.dut\.(\S+?)\.u_(gate|stream)_work(?:\.u_count)? "
                       r"edges (\d+) idle (\d+) busy (\d+)$")


def fail(message):
    print(f"CLOCK EDGES FAIL: {message}")
    sys.exit(1)


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_list(path):
    entries = []
    with open(project_path(path)) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line:
                entries.append(line)
    return entries


def has_stream_gate(rtl_list):
    instance = re.compile(r"^\s*rca_clock_gate\s+u_cg_stream\b", re.M)
    for name in read_list(rtl_list):
        with open(project_path(name)) as handle:
            if instance.search(handle.read()):
                return True
    return False


# ------------------------------------------------------------------------------
#  File list
# ------------------------------------------------------------------------------
# The bench files are taken from the bench's own list, whose RTL list is
# replaced by the one given.
def prepare(arguments):
    files = [project_path(name) for name in read_list(arguments.rtl_list)]
    for entry in read_list(arguments.bench_list):
        if not entry.startswith("-f "):
            files.append(project_path(entry))
    files += [project_path(ICG_MODEL), project_path(EDGE_COUNTERS)]
    if has_stream_gate(arguments.rtl_list):
        files.append(project_path(STREAM_COUNTERS))
    for name in files:
        if not os.path.isfile(name):
            fail(f"missing input {name}")
    os.makedirs(project_path(arguments.out), exist_ok=True)
    with open(os.path.join(project_path(arguments.out), "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")


# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
# The lanes to expect are the default LANES of the top, which the bench does
# not override.
def gated_units(rtl_list, top):
    header = re.compile(rf"^\s*module\s+{re.escape(top)}\s*#\s*\(\s*parameter\s+int\s+LANES\s*=\s*(\d+)", re.M)
    for name in read_list(rtl_list):
        with open(project_path(name)) as handle:
            match = header.search(handle.read())
        if match:
            lanes = int(match.group(1))
            units = ["u_estimator", "u_decision"] + [f"g_lane[{index}].u_lane" for index in range(lanes)]
            return units + [STREAM_GATE] if has_stream_gate(rtl_list) else units
    fail(f"no file of {rtl_list} declares the top {top} with a default LANES")


def read_counts(log):
    tables = {SRAM_LINE: {}, GATE_LINE: {}, UNIT_LINE: {}}
    for line in log.splitlines():
        if not line.startswith("CLOCK EDGES"):
            continue
        match = SRAM_LINE.match(line) or GATE_LINE.match(line) or UNIT_LINE.match(line)
        if not match:
            fail(f"unparsed line '{line}'")
        table = tables[match.re]
        path = match.group(1)
        counts = match.groups()[1:]
        # The stream counter is bound into the estimator and named by its gate
        if match.re is UNIT_LINE:
            path = path if counts[0] == "gate" else f"{path}.u_cg_stream"
            counts = counts[1:]
        if path in table:
            fail(f"{path} reported twice")
        table[path] = tuple(int(count) for count in counts)
    return tables[SRAM_LINE], tables[GATE_LINE], tables[UNIT_LINE]


def judge(arguments):
    if not os.path.isfile(arguments.log) or not os.path.isfile(arguments.rc):
        fail(f"the simulation left no log in {os.path.dirname(arguments.log)}")
    with open(arguments.rc) as handle:
        status = handle.read().strip()
    with open(arguments.log) as handle:
        log = handle.read()
    bench = [line for line in log.splitlines() if line.startswith("BENCH ")]

    srams, gates, units = read_counts(log)
    expected = STORE_BANKS + LTF_MACROS
    gated = gated_units(arguments.rtl_list, arguments.top)
    if sorted(srams) != sorted(expected):
        fail(f"SRAM counters {sorted(srams)}, expected {expected}")
    if sorted(units) != sorted(gated):
        fail(f"unit counters {sorted(units)}, expected {gated}")
    if LTF_GATE not in gates:
        fail(f"no counter on {LTF_GATE}")

    errors = []
    if status != "0" or bench != ["BENCH PASS"]:
        errors.append(f"the workload run ended with exit status {status} and {', '.join(bench) or 'no BENCH line'}")

    print(f"{'Macro':<26} {'Enabled':>8} {'Edges':>8} {'Accesses':>9} {'Idle edges':>11} {'Missed':>7} "
          f"{'Gate opens':>11}")
    for path in expected:
        edges, accesses, enabled = srams[path]
        opens = gates[LTF_GATE][1] if path in LTF_MACROS else None
        print(f"{path:<26} {enabled:>8} {edges:>8} {accesses:>9} {edges - accesses:>11} {enabled - accesses:>7} "
              f"{'' if opens is None else opens:>11}")
        if accesses == 0:
            errors.append(f"{path} has no access")
        if enabled != accesses:
            errors.append(f"{path} has its chip enable high in {enabled - accesses} cycles without an edge")
        if edges != accesses:
            kind = "store bank" if path in STORE_BANKS else "L-LTF macro"
            errors.append(f"{kind} {path} has {edges - accesses} edges without an access")
        if path in LTF_MACROS and edges != opens:
            errors.append(f"{path} has {edges} edges, {LTF_GATE} is open in {opens} cycles")
    for path, (edges, opens) in sorted(gates.items()):
        if path.startswith("u_store."):
            print(f"gate {path}: open in {opens} of {edges} cycles")

    # Gated units
    print(f"{'Unit':<26} {'Busy':>8} {'Edges':>8} {'Idle edges':>11} {'Missed':>7}")
    for path in gated:
        edges, idle, busy = units[path]
        missed = busy - (edges - idle)
        print(f"{path:<26} {busy:>8} {edges:>8} {idle:>11} {missed:>7}")
        if busy == 0:
            errors.append(f"unit {path} has no work")
        if idle != 0:
            errors.append(f"unit {path} has {idle} clock edges without work")
        if missed != 0:
            errors.append(f"unit {path} has work in {missed} cycles without a clock edge")

    for message in errors:
        print(f"ERROR: {message}")
    if errors:
        fail(f"{len(errors)} error{'' if len(errors) == 1 else 's'}")
    print("CLOCK EDGES PASS")


def main():
    parser = argparse.ArgumentParser(description="Gated clock edges against work on the workload")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--out", required=True)
    setup.add_argument("--rtl-list", default="rtl/files.f")
    setup.add_argument("--bench-list", default=BENCH_LIST)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--rc", required=True)
    verdict.add_argument("--rtl-list", default="rtl/files.f")
    verdict.add_argument("--top", default="rca")
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    main()
