#!/usr/bin/env python3
# ============================================================================
# model_figures.py  Port timing of the block as its Liberty models give it
# ============================================================================
# Prints the figures of doc/integration.rst, section 4.3, from the models
# that make handoff writes: clock insertion (min_clock_tree_path to
# max_clock_tree_path, both edges), the worst setup and hold constraint of
# each port group over its pins and both edges, and the range of each
# group's clock-to-output at a load of 5.76 fF.
# Run as: python3 scripts/model_figures.py views/saumur_vbr_slow.lib views/saumur_vbr_fast.lib
import re
import sys

GROUPS = ["run_", "ret_", "req_", "attr_", "pix_", "apb_", "test_bist_en"]
LOAD = 5.76


def parse(path):
    """{pin: [(related, type, {table: values})]} of a write_timing_model library."""
    text = open(path).read()
    pins = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        arcs = []
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            arc = timing.group(1)
            kind = re.search(r'timing_type : (\w+);', arc)
            related = re.search(r'related_pin : "([^"]+)"', arc)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', arc, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if not values:
                    raise SystemExit(f"model_figures: no values in {table.group(1)} of {name} in {path}")
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")])
            if not kind:
                raise SystemExit(f"model_figures: an arc of {name} without timing_type in {path}")
            arcs.append((related.group(1) if related else "", kind.group(1), tables))
        pins[name.split("[")[0]] = pins.get(name.split("[")[0], []) + arcs
    if not pins:
        raise SystemExit(f"model_figures: no pin read from {path}")
    return pins


def ps(value):
    return f"{int(round(value))} ps"


def at_load(table):
    index, values = table
    if index is None or LOAD not in index:
        raise SystemExit(f"model_figures: no {LOAD} fF column")
    return values[index.index(LOAD)]


def figures(pins):
    rows = {}
    for clock in ("clk", "pclk"):
        arcs = pins.get(clock, [])
        low = [v for _, kind, t in arcs if kind == "min_clock_tree_path" for tab in t.values() for v in tab[1]]
        high = [v for _, kind, t in arcs if kind == "max_clock_tree_path" for tab in t.values() for v in tab[1]]
        if not low or not high:
            raise SystemExit(f"model_figures: no clock tree path on {clock}")
        rows[f"``{clock}`` insertion delay"] = f"{int(round(min(low)))} to {ps(max(high))}"
    for group in GROUPS:
        names = [n for n in pins if n.startswith(group)]
        setup = [v for n in names for _, k, t in pins[n] if k == "setup_rising"
                 for name, tab in t.items() if name.endswith("constraint") for v in tab[1]]
        hold = [v for n in names for _, k, t in pins[n] if k == "hold_rising"
                for name, tab in t.items() if name.endswith("constraint") for v in tab[1]]
        out = [at_load(tab) for n in names for _, k, t in pins[n] if k == "rising_edge"
               for name, tab in t.items() if name in ("cell_rise", "cell_fall")]
        if setup and hold:
            rows[f"``{group}`` setup, hold"] = f"{ps(max(setup))}, {ps(max(hold))}"
        if out:
            rows[f"``{group}`` clock to output"] = f"{int(round(min(out)))} to {ps(max(out))}"
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: model_figures.py SLOW.lib FAST.lib")
    slow, fast = figures(parse(sys.argv[1])), figures(parse(sys.argv[2]))
    if slow.keys() != fast.keys():
        raise SystemExit("model_figures: the two models give different figures")
    order = [k for k in slow if "insertion" in k] + [k for k in slow if "setup" in k] + \
            [k for k in slow if "output" in k]
    for key in order:
        print(f"{key:<32}{slow[key]:<20}{fast[key]}")


main()
