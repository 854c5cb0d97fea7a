#!/usr/bin/env python3
"""Dead module check: every module of the source list is instantiated under the top."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

DECLARATION = re.compile(r"^\s*(?:macro)?module\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)",
                         re.M)
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"//[^\n]*")


def declared_modules(paths):
    """Map each module name declared in the sources to its file."""
    modules = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = LINE_COMMENT.sub("", BLOCK_COMMENT.sub("", stream.read()))
        for name in DECLARATION.findall(text):
            modules[name] = path
    return modules


def elaborated_modules(top, sources, models, defines, folder):
    """Names of the modules that Verilator keeps under the top, which drops every other module."""
    command = ["verilator", "--json-only", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", top, "--Mdir", folder]
    command += [f"-D{define}" for define in defines] + models + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    tree = os.path.join(folder, f"V{top}.tree.json")
    if result.returncode != 0 or not os.path.exists(tree):
        tail = (result.stdout + result.stderr).strip().splitlines()[-10:]
        return None, "verilator failed:\n  " + "\n  ".join(tail)
    with open(tree) as stream:
        data = json.load(stream)
    names = {node.get("origName") for node in data.get("modulesp", [])
             if node.get("type") == "MODULE"}
    if top not in names:
        return None, f"verilator's tree holds no module {top}"
    return names, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="the design's source list")
    parser.add_argument("--top", default="dpf_top")
    parser.add_argument("--models", action="append", default=[],
                        help="cell model file, read but not checked")
    parser.add_argument("--define", action="append", default=[],
                        help="a macro of a second reading, for example SYNTHESIS")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("hierarchy: FAIL: verilator is not installed")
        return 1
    missing = [path for path in arguments.sources + arguments.models if not os.path.exists(path)]
    if missing:
        print(f"hierarchy: FAIL: missing {' '.join(missing)}")
        return 1
    declared = declared_modules(arguments.sources)
    if not declared:
        print("hierarchy: FAIL: the sources declare no module")
        return 1

    # Elaborate the plain reading and each defined one, and take a module that any reading uses
    readings = [[]] + [[define] for define in arguments.define]
    used = set()
    for defines in readings:
        label = " ".join(f"-D{define}" for define in defines) or "no defines"
        print(f"hierarchy: elaborating {arguments.top} with {label}", flush=True)
        with tempfile.TemporaryDirectory() as folder:
            names, error = elaborated_modules(arguments.top, arguments.sources, arguments.models,
                                              defines, folder)
        if error:
            print(f"hierarchy: FAIL: {error}")
            return 1
        used |= names

    dead = sorted(name for name in declared if name not in used)
    for name in dead:
        print(f"hierarchy: FAIL: module {name} ({declared[name]}) is instantiated nowhere under "
              f"{arguments.top}")
    print(f"hierarchy: {len(declared)} modules in {len(arguments.sources)} sources, "
          f"{len(declared) - len(dead)} under {arguments.top}, {len(dead)} dead")
    return 1 if dead else 0


if __name__ == "__main__":
    sys.exit(main())
