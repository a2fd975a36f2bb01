#!/usr/bin/env python3
# ==============================================================================
#  miter_proof.py  Sequential miter of a unit and its mutant
# ==============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys


def verdict(word, message, status):
    print(f"MITER {word}: {message}")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description="Sequential miter of a unit and its mutant")
    parser.add_argument("--golden", required=True, help="rtl folder of the unmutated sources")
    parser.add_argument("--mutant", required=True, help="rtl folder of the mutated sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--files", nargs="+", required=True, help="file names inside each rtl folder")
    parser.add_argument("--model", action="append", default=[], help="cell models read with both designs")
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

    # Both designs start from all zeros, which is also a state after a reset
    # of both domains. Clocks and resets are free inputs under clk2fflogic,
    # so every order of edges is covered.
    parameters = " ".join(f"-G {value}" for value in arguments.param)
    models = " ".join(os.path.abspath(model) for model in arguments.model)
    lines = []
    for design, folder in (("golden", arguments.golden), ("mutant", arguments.mutant)):
        sources = " ".join(os.path.abspath(os.path.join(folder, name)) for name in arguments.files)
        lines += [
            f"read_slang --top {arguments.top} {parameters} {sources} {models}",
            f"hierarchy -top {arguments.top}",
            "proc",
            "flatten",
            "opt_clean",
            f"rename {arguments.top} {design}",
            f"design -stash {design}",
        ]
    lines += [
        "design -copy-from golden -as golden golden",
        "design -copy-from mutant -as mutant mutant",
        "miter -equiv -flatten -make_assert golden mutant miter",
        "hierarchy -top miter",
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
    with open(os.path.join(arguments.out, "miter.ys"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    environment = dict(os.environ, TMPDIR="/tmp")
    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=arguments.out, env=environment,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if build.returncode != 0 or not os.path.getsize(os.path.join(arguments.out, "miter.aig")):
        verdict("ERROR", f"the miter was not built, see {arguments.out}/miter.log", 3)

    # Registers that match in both designs are merged first, then PDR
    # searches for an invariant of what remains.
    command = f"read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T {arguments.seconds}"
    try:
        search = subprocess.run(["yosys-abc", "-c", command], cwd=arguments.out, env=environment,
                                capture_output=True, text=True, timeout=arguments.seconds + 300)
    except subprocess.TimeoutExpired:
        verdict("UNDECIDED", f"no answer within {arguments.seconds + 300} s", 2)
    with open(os.path.join(arguments.out, "pdr.log"), "w") as handle:
        handle.write(search.stdout + search.stderr)
    if search.returncode != 0:
        verdict("ERROR", f"yosys-abc exited with {search.returncode}, see {arguments.out}/pdr.log", 3)
    if re.search(r"^Property proved", search.stdout, re.MULTILINE):
        verdict("PROVED", "the outputs agree in every reachable state", 0)
    match = re.search(r"^Output \d+ of miter .* was asserted in frame (\d+)", search.stdout, re.MULTILINE)
    if match:
        verdict("DIFFERS", f"an output differs in frame {match.group(1)}", 1)
    verdict("UNDECIDED", f"no proof and no counterexample, see {arguments.out}/pdr.log", 2)


if __name__ == "__main__":
    main()
