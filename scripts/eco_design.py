#!/usr/bin/env python3
# ==============================================================================
#  eco_design.py  Design description of a change's patched copy
# ==============================================================================

import argparse
import json
import os
import re
import sys

COPIED_FOLDERS = ("rtl", "model", "tb")


def fail(message):
    print(f"ECO DESIGN FAIL: {message}")
    sys.exit(1)


def in_copy(path, copy):
    if path.split("/", 1)[0] in COPIED_FOLDERS:
        return f"{copy}/{path}"
    return path


def read_text(path):
    with open(path) as handle:
        return handle.read()


def list_files(path):
    with open(path) as handle:
        lines = [line.split("//")[0].split("#")[0].strip() for line in handle]
    return [line for line in lines if line]


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy of rtl/, model/ and tb/")
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    parser.add_argument("out")
    parser.add_argument("--top", help="top module of the copy, if it is renamed there")
    arguments = parser.parse_args()

    copy = arguments.copy.rstrip("/")
    with open(arguments.design) as handle:
        design = json.load(handle)

    if arguments.top is not None:
        design["top"] = arguments.top

    # Sources, bench and model
    design["files"] = [in_copy(path, copy) for path in design["files"]]
    design["inc"] = [in_copy(path, copy) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [in_copy(path, copy) for path in bench[key]]
    if design["model"] is not None:
        design["model"] = in_copy(design["model"], copy)

    # The copy's RTL list is the one that synthesis reads, so both must agree.
    rtl_list = list_files(f"{copy}/rtl/files.f")
    if rtl_list != design["files"]:
        fail(f"the files of {arguments.design} differ from {copy}/rtl/files.f once moved into the copy")
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    if design["model"] is not None:
        named.append(design["model"])
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        fail(f"{len(missing)} named files are missing, such as {missing[0]}")

    # Top module in the copy
    declaration = re.compile(rf"^\s*module\s+{re.escape(design['top'])}\b", re.MULTILINE)
    if not any(declaration.search(read_text(path)) for path in design["files"]):
        fail(f"no RTL file in {copy} declares the top module {design['top']}")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO DESIGN: {arguments.out}, {len(design['files'])} RTL files and {len(bench['files'])} bench files in {copy}")


if __name__ == "__main__":
    main()
