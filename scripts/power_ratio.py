#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Standard-cell power at full, partial and idle load
# ============================================================================
"""Usage:
    power_ratio.py [--odb DATABASE] [--spef SPEF] [--jobs N]

DATABASE defaults to the routed database once it exists, else the placed
one. A routed database needs its SPEF (default 6_final.spef beside it). Any
other is analysed with parasitics estimated from placement, and every figure
is then marked as an estimate.
"""

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn

# ----------------------------------------------------------------------------
# Loads and limits
# ----------------------------------------------------------------------------
# load: bench run, FIGURE that opens the window, FIGURE that closes it.
# Full load is the workload run's longest stretch with both lanes busy, a
# return and an attribute read in every cycle, as sign-off's [power] window.
LOADS = [
    ("full",    "workload", "full_load_busy_start_ns", "full_load_busy_end_ns"),
    ("partial", "partial",  "partial_start_ns",   "partial_end_ns"),
    ("idle",    "idle",     "idle_start_ns",      "idle_end_ns"),
]
LIMITS = {"partial": 0.40, "idle": 0.15}

ANNOTATED_MIN = 95.0
SCOPE         = "power_window_tb/bench/dut"
BENCH         = ["tb/saumur_vbr_tb.sv", "tb/power_window_tb.sv"]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build(netlist, scratch):
    cells = gn.cell_models(os.path.join(gn.SCRATCH, "cells", "asap7_tt.v"))
    missing = gn.missing_modules(netlist, [cells, gn.CLOCK_GATE] + gn.MACRO_MODELS[1:])
    if missing:
        raise gn.Failure(f"no model for {', '.join(missing)}")

    sources = ([cells] + [os.path.join(gn.ROOT, path) for path in [gn.CLOCK_GATE] + gn.MACRO_MODELS]
               + [netlist] + [os.path.join(gn.ROOT, path) for path in BENCH])
    binary = os.path.join(scratch, "obj", "power_sim")
    if gn.fresh(binary, *sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "8", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_window_tb", "--Mdir", os.path.join(scratch, "obj"), "-o", "power_sim",
               "-I" + os.path.join(gn.ROOT, "tb")]
    gn.run(command + sources, os.path.join(scratch, "build.log"))
    return binary


def bench_run(binary, test, scratch):
    """The whole run, for its verdict and window."""
    log = os.path.join(scratch, f"{test}.log")
    gn.run([binary, f"+test={test}"], log)
    with open(log) as text:
        lines = text.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise gn.Failure(f"+test={test} did not pass on the netlist (see {log})")
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (-?\d+)", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
    return figures


def window_run(binary, test, start, end, pins, scratch):
    vcd = os.path.join(scratch, f"{test}_nets.vcd")
    log = os.path.join(scratch, f"{test}_window.log")
    gn.run([binary, f"+test={test}", f"+window_from_ns={start}", f"+window_to_ns={end}",
            f"+window_vcd={vcd}"], log)
    with open(log) as text:
        if not re.search(r"^WINDOW ", text.read(), re.M):
            raise gn.Failure(f"+test={test} ended before its window closed (see {log})")
    return pin_view(vcd, pins, os.path.join(scratch, f"{test}.vcd"))


# ----------------------------------------------------------------------------
# Activity on pins
# ----------------------------------------------------------------------------
# Verilator traces the netlist's nets but no cell pins, and read_vcd annotates
# pins only. Each net's trace is therefore declared again under the name of
# every pin on the net, with the same identifier code, so that read_vcd counts
# the net's toggles for each of its pins.
def net_pins(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    with open(out_path, "w") as out:
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
            if pins:
                out.write(" ".join([net.getName()] + pins).replace("\\", "") + "\n")


def pin_map(odb_path, scratch):
    out = os.path.join(scratch, "net_pins.txt")
    if not gn.fresh(out, odb_path, os.path.abspath(__file__)):
        gn.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--net-pins", odb_path, out],
               out + ".log")
    pins = {}
    with open(out) as text:
        for line in text:
            words = line.split()
            pins[words[0]] = words[1:]
    if not pins:
        raise gn.Failure(f"no nets in {odb_path}")
    return pins


def pin_view(vcd, pins, target):
    scope = SCOPE.split("/")
    path = []
    kept = set()
    nets = 0
    with open(vcd) as source, open(target, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"]:
                if path != scope or words[1] not in ("wire", "reg"):
                    continue
                kept.add(words[3])
                name = "".join(words[4:-1])
                if words[2] == "1" and name in pins:
                    nets += 1
                    for pin in pins[name]:
                        out.write(f"$var wire 1 {words[3]} {pin} $end\n")
            out.write(line)
            if words[:1] == ["$enddefinitions"]:
                break

        # value changes of the bench's own variables are dropped, because
        # read_vcd misreads the identifier after a real value
        for line in source:
            head = line[:1]
            if head in "#$\n":
                out.write(line)
            elif head in "bBrR":
                if line.split()[-1] in kept:
                    out.write(line)
            elif line[1:].rstrip("\n") in kept:
                out.write(line)
    if not nets:
        raise gn.Failure(f"no net of {vcd} is a net of the database")
    os.remove(vcd)
    return target


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_script(odb_path, spef, vcd, out_json, annotation):
    libraries = gn.liberty_files() + gn.macro_liberty()
    lines = [f"read_liberty {{{path}}}" for path in libraries]
    lines += [
        f"read_db {{{odb_path}}}",
        f"cd {{{gn.ROOT}}}",
        "read_sdc constraints/func.sdc",
    ]
    if spef:
        lines += ["set_propagated_clock [all_clocks]", f"read_spef {{{spef}}}"]
    else:
        lines += [f"source {{{os.path.join(gn.PLATFORM, 'setRC.tcl')}}}", "estimate_parasitics -placement"]
    lines += [
        f"read_vcd -scope {SCOPE} {{{vcd}}}",
        f"report_activity_annotation > {{{annotation}}}",
        f"report_power -format json > {{{out_json}}}",
    ]
    return "\n".join(lines) + "\n"


def annotated_pct(path):
    """Share of pins whose activity came from the simulation."""
    with open(path) as text:
        report = text.read()
    counts = {}
    for kind, number in re.findall(r"^\s*(vcd|saif|unannotated|user|Total|total)\s+(\d+)", report, re.M):
        counts[kind.lower()] = int(number)
    annotated = counts.get("vcd", 0) + counts.get("saif", 0) + counts.get("user", 0)
    total = annotated + counts.get("unannotated", 0)
    if not total:
        raise gn.Failure(f"no annotation counts in {path}")
    return 100.0 * annotated / total


def analyse(odb_path, spef, vcd, load, scratch):
    out_json = os.path.join(scratch, f"{load}_power.json")
    annotation = os.path.join(scratch, f"{load}_annotation.rpt")
    for stale in (out_json, annotation):
        if os.path.exists(stale):
            os.remove(stale)
    script = os.path.join(scratch, f"{load}_power.tcl")
    with open(script, "w") as tcl:
        tcl.write(power_script(odb_path, spef, vcd, out_json, annotation))
    gn.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script], script + ".log")
    if not os.path.exists(out_json) or not os.path.exists(annotation):
        raise gn.Failure(f"no power report for {load} load (see {script}.log)")
    with open(out_json) as text:
        report = {key.lower(): value for key, value in json.load(text).items()}
    groups = {}
    for name in ("sequential", "combinational", "clock", "macro", "pad", "total"):
        if name not in report or "total" not in report[name]:
            raise gn.Failure(f"the {load} power report has no '{name}' section")
        groups[name] = 1e3 * float(report[name]["total"])
    groups["cells"] = groups["sequential"] + groups["combinational"] + groups["clock"]
    groups["annotated_pct"] = annotated_pct(annotation)
    return groups


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--net-pins":
        net_pins(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--odb", default=gn.default_database())
    parser.add_argument("--spef")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    odb_path = os.path.abspath(args.odb)
    stage = gn.stage_of(odb_path)
    spef = args.spef
    if stage == "routed" and not spef:
        spef = os.path.join(os.path.dirname(odb_path), "6_final.spef")
    estimated = not spef
    scratch = os.path.join(gn.SCRATCH, "power", gn.tag_of(odb_path))
    os.makedirs(scratch, exist_ok=True)

    print(f"database    {odb_path} ({stage})")
    if estimated:
        print("parasitics  ESTIMATED from placement (set_wire_rc, estimate_parasitics -placement), "
              "no routed database yet: every figure below is an estimate")
    else:
        print(f"parasitics  {spef}")
    print("corner      typical (TT Liberty), macros excluded from the cell power")
    print("activity    zero-delay netlist simulation, so glitches are not counted")
    if estimated and re.match(r"[1-3]_", gn.tag_of(odb_path)):
        print("clock       no tree before CTS: the net that the clk port drives itself has no switching power")

    try:
        if not os.path.exists(odb_path):
            raise gn.Failure(f"{odb_path} not found")
        if spef and not os.path.exists(spef):
            raise gn.Failure(f"{spef} not found")
        netlist = gn.write_netlist(odb_path, os.path.join(gn.SCRATCH, f"{gn.tag_of(odb_path)}.v"))
        binary = build(netlist, scratch)
        pins = pin_map(odb_path, scratch)

        tests = {load: test for load, test, _, _ in LOADS}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            runs = pool.map(lambda load: bench_run(binary, tests[load], scratch), tests)
            figures = dict(zip(tests, runs))

            windows = {}
            for load, test, opens, closes in LOADS:
                if opens not in figures[load] or closes not in figures[load]:
                    raise gn.Failure(f"+test={test} printed no FIGURE {opens} and {closes}")
                windows[load] = (figures[load][opens], figures[load][closes])
                if windows[load][1] <= windows[load][0]:
                    raise gn.Failure(f"empty window {windows[load]} for {load} load")

            traces = pool.map(lambda load: window_run(binary, tests[load], *windows[load], pins, scratch), tests)
            vcds = dict(zip(tests, traces))
            reports = pool.map(lambda load: analyse(odb_path, spef, vcds[load], load, scratch), tests)
            results = dict(zip(tests, reports))
    except gn.Failure as failure:
        print(f"POWER FAIL: {failure}")
        return 1

    failures = []
    mark = " (estimate)" if estimated else ""
    print(f"\n{'load':<9}{'window ns':>17}{'cells mW':>10}{'seq':>8}{'comb':>8}{'clock':>8}"
          f"{'macro':>8}{'annotated':>11}{'of full':>9}")
    full = results["full"]["cells"]
    for load, _, _, _ in LOADS:
        result = results[load]
        start, end = windows[load]
        share = result["cells"] / full if full > 0 else float("nan")
        print(f"{load:<9}{start:>8}-{end:<8}{result['cells']:>10.3f}{result['sequential']:>8.3f}"
              f"{result['combinational']:>8.3f}{result['clock']:>8.3f}{result['macro']:>8.3f}"
              f"{result['annotated_pct']:>10.1f}%{100 * share:>8.1f}%")
        if result["annotated_pct"] < ANNOTATED_MIN:
            failures.append(f"{load}: only {result['annotated_pct']:.1f}% of pins have simulated activity")
    if not full > 0:
        failures.append("full-load cell power is not positive")
    else:
        for load, limit in LIMITS.items():
            share = results[load]["cells"] / full
            verdict = "ok" if share <= limit else "OVER"
            print(f"ratio {load}/full = {share:.3f}{mark}, limit {limit:.2f}: {verdict}")
            if share > limit:
                failures.append(f"{load} load at {100 * share:.1f}% of full load, limit {100 * limit:.0f}%")

    for failure in failures:
        print(f"  {failure}")
    verdict = "POWER FAIL" if failures else "POWER PASS"
    print(f"{verdict}{' (ESTIMATED, unrouted database)' if estimated else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
