#!/usr/bin/env python3
# ==============================================================================
#  cut_miter.py  Sequential miter of a block cut down to a cone
# ==============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def verdict(word, message, status):
    print(f"MITER {word}: {message}")
    sys.exit(status)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def yosys(folder, script, name):
    with open(os.path.join(folder, f"{name}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=folder,
                         env=dict(os.environ, TMPDIR="/tmp"), stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if run.returncode != 0:
        verdict("ERROR", f"yosys failed, see {folder}/{name}.log", 3)


def main():
    parser = argparse.ArgumentParser(description="Sequential miter of a block cut down to a cone")
    parser.add_argument("--golden", required=True, help="rtl folder of the unmutated sources")
    parser.add_argument("--mutant", required=True, help="rtl folder of the mutated sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="file names inside each rtl folder")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models read with both designs")
    parser.add_argument("--cut", action="append", default=[],
                        help="net of the top whose driver is removed; the net becomes an input shared by both designs")
    parser.add_argument("--compare", action="append", default=[], required=True,
                        help="signal, by its flattened name, that must be equal in both designs, "
                             "with an optional part select such as NAME[0]")
    parser.add_argument("--compare-when", help="probe of the golden design; the signals are compared only while it is high")
    parser.add_argument("--probe", action="append", default=[], help="signal of the golden design read by the monitor")
    parser.add_argument("--tie", action="append", default=[], help="INPUT=VALUE held in both designs")
    parser.add_argument("--monitor", help="file of a module on the global clock whose output excluded ends a run")
    parser.add_argument("--monitor-top")
    parser.add_argument("--monitor-param", action="append", default=[], help="NAME=VALUE of the monitor")
    parser.add_argument("--connect", action="append", default=[], help="MONITOR_PORT=SIGNAL, an input or a probe")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            verdict("ERROR", f"{tool} is not installed", 3)
    for folder in (arguments.golden, arguments.mutant):
        for name in arguments.files:
            if not os.path.isfile(os.path.join(folder, name)):
                verdict("ERROR", f"missing input {os.path.join(folder, name)}", 3)
    os.makedirs(arguments.out, exist_ok=True)

    # Each design is cut at the top before flattening, so that the driver of
    # a cut net falls away with its cone. Only the compared signals and the
    # probes stay outputs.
    models = " ".join(os.path.abspath(model) for model in arguments.model)
    top = arguments.top
    selects = {}
    for value in arguments.compare:
        match = re.fullmatch(r"(.+?)(\[\d+(?::\d+)?\])?", value)
        selects[match.group(1)] = match.group(2) or ""
    arguments.compare = list(selects)
    lines = []
    for design, folder in (("golden", arguments.golden), ("mutant", arguments.mutant)):
        sources = " ".join(os.path.abspath(os.path.join(folder, name)) for name in arguments.files)
        lines += [
            f"read_slang --top {top} {sources} {models}",
            f"hierarchy -top {top}",
            "proc",
        ]
        lines += [f"expose -input {top}/w:{net}" for net in arguments.cut]
        lines += [
            "flatten",
            f"delete -output {top}/o:*",
        ]
        lines += [f"expose {top}/w:{signal}" for signal in dict.fromkeys(arguments.compare + arguments.probe)]
        lines += [
            "opt_clean",
            f"rename {top} {design}",
            f"design -stash {design}",
        ]
    lines += [
        "design -copy-from golden -as golden golden",
        "design -copy-from mutant -as mutant mutant",
        "write_rtlil designs.il",
        "delete mutant",
        "delete golden/c:*",
        "delete golden/w:* golden/x:* %d",
        "write_json ports.json",
    ]
    yosys(arguments.out, lines, "designs")

    with open(os.path.join(arguments.out, "ports.json")) as handle:
        ports = json.load(handle)["modules"]["golden"]["ports"]
    for signal in arguments.compare + arguments.probe:
        if signal not in ports:
            verdict("ERROR", f"no signal {signal} in {top}", 3)

    # Both designs share every input. The monitor reads inputs and the golden
    # design's probes, and a run ends where it excludes an event.
    ties = dict(tie.split("=", 1) for tie in arguments.tie)
    inputs = [name for name, port in ports.items() if port["direction"] == "input" and name not in ties]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    wrapper = ["module miter_top ("]
    wrapper += [f"  input [{len(ports[name]['bits']) - 1}:0] {escaped(name)}," for name in inputs]
    wrapper += ["  output bad", ");"]
    for index, name in enumerate(outputs):
        for design in ("golden", "mutant"):
            ports[name][design] = f"{design}_{index}"
            wrapper += [f"  wire [{len(ports[name]['bits']) - 1}:0] {design}_{index};"]
    for design in ("golden", "mutant"):
        connections = [f".{escaped(name)}({escaped(name)})" for name in inputs]
        connections += [f".{escaped(name)}({value})" for name, value in ties.items()]
        connections += [f".{escaped(name)}({ports[name][design]})" for name in outputs]
        wrapper += [f"  {design} {design}_design (", "    " + ",\n    ".join(connections), "  );"]
    difference = " | ".join(f"(|({ports[name]['golden']}{selects[name]} ^ {ports[name]['mutant']}{selects[name]}))"
                            for name in arguments.compare)
    if arguments.compare_when:
        if arguments.compare_when not in arguments.probe:
            verdict("ERROR", f"--compare-when names {arguments.compare_when}, which is not a probe", 3)
        difference = f"({ports[arguments.compare_when]['golden']}) & ({difference})"
    wrapper += [f"  wire differ = {difference};"]
    if arguments.monitor:
        parameters = ", ".join(f".{value.split('=', 1)[0]}({value.split('=', 1)[1]})" for value in arguments.monitor_param)
        connections = []
        for value in arguments.connect:
            port, signal = value.split("=", 1)
            if signal in inputs:
                connections.append(f".{port}({escaped(signal)})")
            elif signal in arguments.probe:
                connections.append(f".{port}({ports[signal]['golden']})")
            else:
                verdict("ERROR", f"the monitor's {port} names {signal}, which is neither an input nor a probe", 3)
        wrapper += ["  wire excluded;",
                    f"  {arguments.monitor_top} #({parameters}) monitor (",
                    "    " + ",\n    ".join(connections + [".excluded(excluded)"]), "  );",
                    "  assign bad = differ & !excluded;"]
    else:
        wrapper += ["  assign bad = differ;"]
    wrapper += ["endmodule"]
    with open(os.path.join(arguments.out, "miter_top.v"), "w") as handle:
        handle.write("\n".join(wrapper) + "\n")

    # Latches and flip-flops of both clocks become logic of one global clock,
    # with every clock and reset a free input, and both designs start from
    # all zeros.
    lines = [
        "read_rtlil designs.il",
        "read_verilog -formal miter_top.v",
    ]
    if arguments.monitor:
        lines += [f"read_verilog -formal -sv {os.path.abspath(arguments.monitor)}"]
    lines += [
        "hierarchy -top miter_top",
        "proc",
        "flatten",
        "opt_clean",
        "memory",
        "opt_clean",
        "clk2fflogic",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit miter.aig",
    ]
    yosys(arguments.out, lines, "miter")

    # Registers that match in both designs are merged first, then PDR
    # searches for an invariant of what remains.
    command = f"read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T {arguments.seconds}"
    try:
        search = subprocess.run(["yosys-abc", "-c", command], cwd=arguments.out, env=dict(os.environ, TMPDIR="/tmp"),
                                capture_output=True, text=True, timeout=arguments.seconds + 300)
    except subprocess.TimeoutExpired:
        verdict("UNDECIDED", f"no answer within {arguments.seconds + 300} s", 2)
    with open(os.path.join(arguments.out, "pdr.log"), "w") as handle:
        handle.write(search.stdout + search.stderr)
    if search.returncode != 0:
        verdict("ERROR", f"yosys-abc exited with {search.returncode}, see {arguments.out}/pdr.log", 3)
    frames = re.findall(r"^\s*(\d+)\s*:", search.stdout, re.MULTILINE)
    if re.search(r"^Property proved", search.stdout, re.MULTILINE):
        verdict("PROVED", "the compared signals agree in every reachable state", 0)
    match = re.search(r"^Output \d+ of miter .* was asserted in frame (\d+)", search.stdout, re.MULTILINE)
    if match:
        verdict("DIFFERS", f"the compared signals differ in frame {match.group(1)}", 1)
    reached = f", frame {frames[-1]} reached" if frames else ""
    verdict("UNDECIDED", f"no proof and no counterexample{reached}, see {arguments.out}/pdr.log", 2)


if __name__ == "__main__":
    main()
