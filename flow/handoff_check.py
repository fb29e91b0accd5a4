# ============================================================================
# handoff_check.py  Consistency checks of the handoff views
# ============================================================================
# Run as: python3 flow/handoff_check.py RESULTS HANDOFF_DIR

import filecmp
import os
import re
import sys

import klayout.db

TOP = "saumur_vbr"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_LAYERS = {"M4": ("west", "east"), "M5": ("south", "north")}
SUPPLY_LAYER = "M9"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MODES = {
    "func": {"test_mode": 0, "test_scan_en": 0},
    "bist": {"test_mode": 0, "test_scan_en": 0},
    "shift": {"test_mode": 1, "test_scan_en": 1},
}
PERIODS = {"func": {"clk": 909, "pclk": 10000}, "bist": {"clk": 909, "pclk": 10000}, "shift": {"clk": 10000, "pclk": 10000}}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\n)", text, re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[match.group(1)] = (use, shapes)
    obstructions = re.search(r"\n\s*OBS\n(.*?)\n\s*END(?=\n)", text, re.S)
    boxes = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", obstructions.group(1)) if obstructions else []
    return (float(size.group(1)), float(size.group(2))), pins, [tuple(map(float, box)) for box in boxes]


def on_edge(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    edges = {"west": x0 == 0, "east": abs(x1 - width) < 1e-3, "south": y0 == 0, "north": abs(y1 - height) < 1e-3}
    return any(edges[edge] for edge in EDGE_LAYERS.get(layer, ()))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    module = re.search(rf"\bmodule {TOP}\b(.*?)\bendmodule", text, re.S).group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module, re.M):
        for bit in expand(name, int(msb) if msb else None, int(lsb) if lsb else None):
            ports[bit] = direction
    cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", module, re.M)
    cells = [cell for cell in cells if cell not in ("input", "output", "inout", "wire", "assign")]
    return ports, cells, module


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
    pins = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{\n\s*direction : (\w+);(.*?)(?=\n\s*(?:pin|bus)\(|\Z)', text, re.S):
        name, direction, body = match.groups()
        arcs = []
        for arc in re.finditer(r'timing\(\) \{(.*?)\n      \}', body, re.S):
            kind = re.search(r"timing_type : (\w+);", arc.group(1)).group(1)
            related = re.search(r'related_pin : "(\w+)"', arc.group(1))
            values = [float(value) for group in re.findall(r'values\("([^"]+)"\)', arc.group(1)) for value in group.split(",")]
            arcs.append((kind, related.group(1) if related else None, values))
        pins[name] = (direction, "clock : true" in body, arcs)
    return cell, pins, text


def worst(pins, kind, index=None):
    figures = {}
    for name, (direction, clock, arcs) in pins.items():
        for arc_kind, related, values in arcs:
            if arc_kind == kind:
                figures[name] = max(values) if index is None else max(values[index::7])
    return figures


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    results, handoff = sys.argv[1], sys.argv[2]
    view = lambda name: os.path.join(handoff, name)

    for name, source in (("saumur_vbr.gds", "6_final.gds"), ("saumur_vbr.spef", "6_final.spef")):
        check(filecmp.cmp(view(name), os.path.join(results, source), shallow=False), f"{name} equals {source}")

    # abstract
    (width, height), lef_pins, obstructions = read_lef(view("saumur_vbr.lef"))
    layout = klayout.db.Layout()
    layout.read(view("saumur_vbr.gds"))
    top = layout.top_cell()
    box = top.dbbox()
    check(top.name == TOP, f"GDS top cell is {top.name}")
    check(box.left >= 0 and box.bottom >= 0 and box.right <= width + 1e-3 and box.top <= height + 1e-3,
          f"GDS extent {box.width():.3f} x {box.height():.3f} um lies within the LEF outline {width} x {height} um")
    signals = {name for name, (use, shapes) in lef_pins.items() if use == "SIGNAL"}
    for name, use in SUPPLIES.items():
        shapes = lef_pins.get(name, (None, []))[1]
        check(lef_pins.get(name, (None,))[0] == use and shapes and all(shape[0] == SUPPLY_LAYER for shape in shapes),
              f"LEF pin {name} is {use} with {len(shapes)} shapes, all on {SUPPLY_LAYER}")
    misplaced = [name for name in signals if not lef_pins[name][1] or not all(on_edge(shape, width, height) for shape in lef_pins[name][1])]
    check(not misplaced, f"LEF: {len(signals)} signal pins, each on M4 at the west or east edge or on M5 at the south or north edge"
          + (f" (not: {' '.join(sorted(misplaced)[:5])})" if misplaced else ""))
    check(all(x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height for x0, y0, x1, y1 in obstructions) and obstructions,
          f"LEF: {len(obstructions)} obstructions, within the outline")

    # netlists
    simulation_ports, simulation_cells, _ = read_netlist(view("saumur_vbr.v"))
    lvs_ports, lvs_cells, lvs_text = read_netlist(view("saumur_vbr.pg.v"))
    check(set(simulation_ports) == signals, f"simulation netlist: {len(simulation_ports)} ports, equal to the LEF's signal pins")
    check(set(lvs_ports) == signals | set(SUPPLIES) and all(lvs_ports[name] == "inout" for name in SUPPLIES),
          "LVS netlist: the same ports and VDD, VSS as inout")
    physical = [cell for cell in simulation_cells if PHYSICAL.match(cell)]
    check(not physical, f"simulation netlist: {len(simulation_cells)} cells, none of them fill, decap or tap")
    supplied = len(re.findall(r"\.VDD\(VDD\)", lvs_text))
    check(len(lvs_cells) > len(simulation_cells) and supplied == len(lvs_cells),
          f"LVS netlist: {len(lvs_cells)} cells, {supplied} of them with VDD joined")

    # timing models
    models = {}
    for corner in ("slow", "fast"):
        cell, pins, text = read_liberty(view(f"saumur_vbr_{corner}.lib"))
        models[corner] = pins
        check(cell == TOP and f"at the {corner} corner" in text and "flow/handoff_model.tcl" in text,
              f"{corner} model: cell {cell}, its generator named")
        check(set(pins) - set(SUPPLIES) == signals, f"{corner} model: {len(set(pins) - set(SUPPLIES))} pins, equal to the LEF's signal pins")
        check({name for name, (direction, clock, arcs) in pins.items() if clock} == {"clk", "pclk"}, f"{corner} model: clk and pclk are its clocks")
        setup = worst(pins, "setup_rising")
        outputs = worst(pins, "rising_edge", 2)
        data_inputs = {name for name in signals if simulation_ports[name] == "input" and re.match(r"(run|req|ret|pix|attr|apb)_", name)}
        data_outputs = {name for name in signals if simulation_ports[name] == "output" and re.match(r"(run|req|ret|pix|attr|apb)_", name)}
        check(data_inputs <= set(setup), f"{corner} model: setup and hold on all {len(data_inputs)} interface inputs")
        check(data_outputs <= set(outputs), f"{corner} model: clock-to-output on all {len(data_outputs)} interface outputs")
        print(f"      {corner}: setup up to {max(setup.values()):.1f} ps, clock-to-output at 5.76 fF up to {max(outputs.values()):.1f} ps")
    slow, fast = worst(models["slow"], "rising_edge", 2), worst(models["fast"], "rising_edge", 2)
    faster = [name for name in slow if fast.get(name, 1e9) < slow[name]]
    check(len(faster) == len(slow), f"fast model: clock-to-output shorter than the slow one's on {len(faster)} of {len(slow)} outputs")

    # mode constraints
    for mode, cases in MODES.items():
        text = open(view(f"saumur_vbr_{mode}.sdc")).read()
        periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
        check(periods == PERIODS[mode], f"{mode} SDC: clock periods {periods} ps")
        held = {port: int(value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text)}
        check(held == cases, f"{mode} SDC: case analysis {held}")
        budgets = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
        print(f"      {mode}: {budgets} port delays")

    if failures:
        sys.exit(f"handoff_check: {len(failures)} failed")
    print("handoff_check: all passed")


main()
