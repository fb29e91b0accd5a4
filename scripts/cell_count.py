#!/usr/bin/env python3
# ============================================================================
# cell_count.py  Cells per unit of a synthesized netlist
# ============================================================================
"""Usage:
    cell_count.py [NETLIST.v]

The default is the base run's synthesized netlist. Every leaf cell is
flattened to its full instance path and counted under the path's first
name (u_gather/... counts for u_gather); cells of the top module count as
"top". Macros count as cells, as in the flow's own total.
"""

import os
import re
import sys
from collections import Counter, defaultdict

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLIST = os.path.join(ROOT, "build", "flow", "results", "asap7", "saumur_vbr", "base", "1_2_yosys.v")

MODULE   = re.compile(r"^module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(\s*$")

# Kinds, in the order in which a cell is tested
KINDS = [
    ("flip-flops",           re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("clock gates",          re.compile(r"^ICG")),
    ("buffers, inverters",   re.compile(r"^(BUF|HB|INV|CKINV)")),
    ("xor, majority",        re.compile(r"^(XOR|XNOR|MAJ)")),
    ("macros",               re.compile(r"^fakeram")),
]


def bare(name):
    return name[1:] if name.startswith("\\") else name


def kind_of(cell):
    base = cell.split("_ASAP7")[0]
    for kind, pattern in KINDS:
        if pattern.match(base):
            return kind
    return "other logic"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_modules(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = bare(found.group(1))
                modules[current]
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[current].append((bare(found.group(1)), bare(found.group(2))))
    defined = set(modules)
    used = {cell for body in modules.values() for cell, _ in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"cell_count: {len(tops)} top modules in {path}")
    top = tops[0]
    return modules, defined, top


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
def count(modules, defined, top):
    cells = Counter()
    kinds = defaultdict(Counter)
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for cell, name in modules[module]:
            full = f"{path}{name}"
            if cell in defined:
                stack.append((cell, full + "/"))
                continue
            unit = full.split("/")[0] if "/" in full else "top"
            cells[unit] += 1
            kinds[unit][kind_of(cell)] += 1
    return cells, kinds


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else NETLIST
    if not os.path.exists(path):
        sys.exit(f"cell_count: no netlist {path}")
    modules, defined, top = read_modules(path)
    cells, kinds = count(modules, defined, top)
    if not cells:
        sys.exit(f"cell_count: no cells in {path}")

    columns = [kind for kind, _ in KINDS] + ["other logic"]
    print(f"netlist {path}")
    print(f"{'unit':<12} {'cells':>7} {'share':>6} " + " ".join(f"{c.split(',')[0]:>11}" for c in columns))
    total = sum(cells.values())
    for unit, value in sorted(cells.items(), key=lambda item: -item[1]):
        row = " ".join(f"{kinds[unit][c]:>11}" for c in columns)
        print(f"{unit:<12} {value:>7} {100.0 * value / total:>5.1f}% {row}")
    row = " ".join(f"{sum(kinds[u][c] for u in kinds):>11}" for c in columns)
    print(f"{'total':<12} {total:>7} {100.0:>5.1f}% {row}")


main()
