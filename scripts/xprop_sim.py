#!/usr/bin/env python3
# ============================================================================
# xprop_sim.py  Four-state reset simulation of the RTL in Icarus
# ============================================================================
"""Usage:
    xprop_sim.py [--rtl DIR]

DIR replaces rtl/ for every RTL file of design.json, so that a changed copy
can be simulated.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.path.join(ROOT, "build", "own", "xprop")
MODELS  = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"]


# ----------------------------------------------------------------------------
# Macro models for Icarus
# ----------------------------------------------------------------------------
# Icarus does not accept the access counters and fault injection of the
# bench's package, so they are cut from copies of the models. What remains
# is the macro's function: read before write, unknown data without ce_in.
def block_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        depth += len(re.findall(r"\bbegin\b", lines[index])) - len(re.findall(r"\bend\b", lines[index]))
        if depth <= 0:
            return index
    raise RuntimeError("unbalanced begin and end")


def strip_counters(source, target):
    with open(source) as text:
        lines = text.read().splitlines()
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*initial\s+begin", line) or (re.search(r"\bid\b", line) and "begin" in line):
            last = block_end(lines, index)
            if any("vbr_macro_count_pkg" in text or re.search(r"\bid\b", text) for text in lines[index:last + 1]):
                index = last + 1
                continue
        if not re.match(r"\s*int\s+id\s*;", line):
            kept.append(line)
        index += 1
    text = "\n".join(kept) + "\n"
    if "vbr_macro_count_pkg" in text or re.search(r"\bid\b", text):
        raise RuntimeError(f"counters left in the copy of {source}")
    with open(target, "w") as out:
        out.write(text)


# ----------------------------------------------------------------------------
# RTL for Icarus
# ----------------------------------------------------------------------------
# Icarus refuses a conditional expression assigned to an enum without a cast,
# so copies of the RTL get that cast and nothing else.
def cast_enums(source, target):
    with open(source) as text:
        code = text.read()
    for kind in re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", code):
        for variable in re.findall(rf"^\s*{kind}\s+(\w+)\s*;", code, re.M):
            code = re.sub(rf"^(\s*{variable}\s*<=\s*)([^;]*\?[^;]*);", rf"\g<1>{kind}'(\g<2>);", code, flags=re.M)
    with open(target, "w") as out:
        out.write(code)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    args = parser.parse_args()

    os.makedirs(SCRATCH, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as design:
        files = json.load(design)["files"]
    rtl = [os.path.join(os.path.abspath(args.rtl), os.path.relpath(path, "rtl")) for path in files]
    missing = [path for path in rtl if not os.path.exists(path)]
    if missing:
        print(f"XPROP FAIL: missing {', '.join(missing)}")
        return 1

    copies = []
    os.makedirs(os.path.join(SCRATCH, "rtl"), exist_ok=True)
    for path in rtl:
        target = os.path.join(SCRATCH, "rtl", os.path.basename(path))
        cast_enums(path, target)
        copies.append(target)

    models = []
    for path in MODELS:
        target = os.path.join(SCRATCH, os.path.basename(path))
        strip_counters(os.path.join(ROOT, path), target)
        models.append(target)

    image = os.path.join(SCRATCH, "xprop.vvp")
    compile_command = (["iverilog", "-g2012", "-gno-assertions", "-o", image, "-s", "xprop_tb",
                        os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv")]
                       + models + copies + [os.path.join(ROOT, "tb/xprop_tb.sv")])
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode:
        print(built.stdout + built.stderr)
        print("XPROP FAIL: iverilog could not compile the design")
        return 1

    log = os.path.join(SCRATCH, "xprop.log")
    try:
        ran = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("XPROP FAIL: simulation ran past 10 minutes")
        return 1
    with open(log, "w") as out:
        out.write(ran.stdout + ran.stderr)
    report = [line for line in ran.stdout.splitlines() if "$finish" not in line]
    print("\n".join(report[-16:]))
    if ran.returncode or not report or report[-1] != "XPROP PASS":
        if not report or report[-1] not in ("XPROP PASS", "XPROP FAIL"):
            print(f"XPROP FAIL: the simulation gave no verdict (see {log})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
