#!/usr/bin/env python3
# ============================================================================
# power_reports.py  Power by group at full, partial and idle load
# ============================================================================
"""Usage:
    power_reports.py --odb DATABASE [--spef SPEF] [--out FOLDER]

SPEF defaults to 6_final.spef beside DATABASE and must exist: these reports
are made with extracted parasitics only.
"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn
import power_ratio as pr

GROUPS       = ["clock", "sequential", "combinational", "macro", "pad"]
CELL_GROUPS  = ["clock", "sequential", "combinational"]
PERIOD_SLACK = 0.01
THREADS      = 2


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# As power_ratio.build, with two compile jobs: eight g++ jobs on the routed
# netlist can take more memory than a shared machine allows.
def build(netlist, scratch):
    cells = gn.cell_models(os.path.join(gn.SCRATCH, "cells", "asap7_tt.v"))
    missing = gn.missing_modules(netlist, [cells, gn.CLOCK_GATE] + gn.MACRO_MODELS[1:])
    if missing:
        raise gn.Failure(f"no model for {', '.join(missing)}")

    sources = ([cells] + [os.path.join(gn.ROOT, path) for path in [gn.CLOCK_GATE] + gn.MACRO_MODELS]
               + [netlist] + [os.path.join(gn.ROOT, path) for path in pr.BENCH])
    binary = os.path.join(scratch, "obj", "power_sim")
    if gn.fresh(binary, *sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_window_tb", "--Mdir", os.path.join(scratch, "obj"), "-o", "power_sim",
               "-I" + os.path.join(gn.ROOT, "tb")]
    gn.run(command + sources, os.path.join(scratch, "build.log"))
    return binary


def prepare(odb_path, scratch):
    os.makedirs(scratch, exist_ok=True)
    netlist = gn.write_netlist(odb_path, os.path.join(scratch, "netlist.v"))
    return build(netlist, scratch), pr.pin_map(odb_path, scratch)


# ----------------------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------------------
def windows(binary, pins, scratch):
    """Each load's trace, from its own bench run between its FIGURE lines."""
    found = {}
    for load, test, opens, closes in pr.LOADS:
        figures = pr.bench_run(binary, test, scratch)
        with open(os.path.join(scratch, f"{test}.log")) as text:
            period = re.search(r"^test \w+, clk period ([\d.]+) ns", text.read(), re.M)
        if not period:
            raise gn.Failure(f"+test={test} printed no clk period")
        if opens not in figures or closes not in figures:
            raise gn.Failure(f"+test={test} printed no FIGURE {opens} and {closes}")
        start, end = figures[opens], figures[closes]
        if end <= start:
            raise gn.Failure(f"empty window {start}-{end} ns for {load} load")
        vcd = pr.window_run(binary, test, start, end, pins, scratch)
        found[load] = {"test": test, "start": start, "end": end, "period_ns": float(period.group(1)), "vcd": vcd}
    return found


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_script(odb_path, spef, vcd, files):
    lines = [f"read_liberty {{{path}}}" for path in gn.liberty_files() + gn.macro_liberty()]
    masters = " || ".join(f"ref_name == {macro}" for macro in gn.MACROS)
    lines += [
        f"read_db {{{odb_path}}}",
        f"cd {{{gn.ROOT}}}",
        "read_sdc constraints/func.sdc",
        "set_propagated_clock [all_clocks]",
        'puts "PERIOD [get_property [get_clocks clk] period] [sta::unit_scale time]"',
        f"read_spef {{{spef}}}",
        f"report_parasitic_annotation -report_unannotated > {{{files['parasitics']}}}",
        f"read_vcd -scope {pr.SCOPE} {{{vcd}}}",
        f"report_activity_annotation > {{{files['annotation']}}}",
        f"report_power -digits 5 > {{{files['groups']}}}",
        "",
        "set blocks 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] isBlock]} { incr blocks }",
        "}",
        f'set macros [get_cells -hierarchical -filter "{masters}"]',
        'puts "MACROS [llength $macros] $blocks"',
        f"report_power -digits 5 -instances $macros > {{{files['macros']}}}",
    ]
    return "\n".join(lines) + "\n"


NUMBER = r"(-?\d+\.\d+e[-+]\d+)"


def group_table(path, load):
    """Internal, switching, leakage and total of each group in mW."""
    with open(path) as text:
        report = text.read()
    table = {}
    for name in GROUPS + ["total"]:
        found = re.search(rf"^{name}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", report, re.M | re.I)
        if not found:
            raise gn.Failure(f"no '{name}' line in the {load} power report {path}")
        table[name] = dict(zip(("internal", "switching", "leakage", "total"),
                               (1e3 * float(value) for value in found.groups())))
    listed = sum(table[name]["total"] for name in GROUPS)
    if abs(listed - table["total"]["total"]) > 1e-3 * table["total"]["total"] + 1e-6:
        raise gn.Failure(f"the groups of {path} add up to {listed:.4f} mW, not its total")
    return table


def macro_total(path, count, load):
    """Sum over the macro instances in mW, from one line each."""
    with open(path) as text:
        rows = re.findall(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$", text.read(), re.M)
    if not count or len(rows) != count:
        raise gn.Failure(f"{path} lists {len(rows)} macros for {load} load, the database has {count}")
    return 1e3 * sum(float(row[3]) for row in rows)


def parasitics_missing(path, connected, load):
    """Drivers without parasitics, each of which must drive no net."""
    with open(path) as text:
        report = text.read()
    whole = re.search(r"^Found (\d+) unannotated drivers\.$", report, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", report, re.M)
    if not whole or not partial:
        raise gn.Failure(f"no parasitic annotation count in {path} ({load} load)")
    drivers = re.findall(r"^ (\S+)$", report[whole.end():partial.start()], re.M)
    if len(drivers) != int(whole.group(1)):
        raise gn.Failure(f"{path} counts {whole.group(1)} unannotated drivers and lists {len(drivers)}")
    loaded = [pin for pin in drivers if pin.replace("\\", "") in connected]
    if loaded or int(partial.group(1)):
        raise gn.Failure(f"{len(loaded)} drivers on nets have no parasitics and {partial.group(1)} have only "
                         f"some, in {path} (first {loaded[:3]})")
    return len(drivers)


def analyse(odb_path, spef, window, connected, load, out):
    files = {kind: os.path.join(out, f"{load}_{kind}.rpt") for kind in ("groups", "macros", "annotation", "parasitics")}
    for stale in files.values():
        if os.path.exists(stale):
            os.remove(stale)
    script = os.path.join(out, f"{load}_power.tcl")
    with open(script, "w") as tcl:
        tcl.write(power_script(odb_path, spef, window["vcd"], files))
    log = script + ".log"
    gn.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script], log)
    for kind, path in files.items():
        if not os.path.exists(path):
            raise gn.Failure(f"no {kind} report for {load} load (see {log})")

    # SPEF, clock period and macro count
    with open(log) as text:
        session = text.read()
    spef_warnings = [line for line in session.splitlines() if "WARNING" in line and os.path.basename(spef) in line]
    if spef_warnings:
        raise gn.Failure(f"{len(spef_warnings)} warnings reading {spef}, the first: {spef_warnings[0]}")
    period = re.search(r"^PERIOD (\S+) (\S+)$", session, re.M)
    macros = re.search(r"^MACROS (\d+) (\d+)$", session, re.M)
    if not period or not macros:
        raise gn.Failure(f"no PERIOD or MACROS line in {log}")
    sdc_ns = float(period.group(1)) * float(period.group(2)) * 1e9
    if abs(window["period_ns"] - sdc_ns) > PERIOD_SLACK * sdc_ns:
        raise gn.Failure(f"+test={window['test']} ran clk at {window['period_ns']} ns, the SDC has {sdc_ns:.3f} ns")
    if macros.group(1) != macros.group(2):
        raise gn.Failure(f"{macros.group(1)} macro instances by master name, {macros.group(2)} blocks in the database")

    # The macros' own powers must make up the macro group, so that no macro
    # is counted among the standard cells.
    table = group_table(files["groups"], load)
    macro_sum = macro_total(files["macros"], int(macros.group(2)), load)
    if abs(macro_sum - table["macro"]["total"]) > 1e-3 * table["macro"]["total"] + 1e-4:
        raise gn.Failure(f"the {load} macro group is {table['macro']['total']:.4f} mW, "
                         f"its instances {macro_sum:.4f} mW")
    return {
        "table": table,
        "macros": int(macros.group(2)),
        "annotated_pct": pr.annotated_pct(files["annotation"]),
        "unannotated_drivers": parasitics_missing(files["parasitics"], connected, load),
        "sdc_ns": sdc_ns,
    }


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def load_report(path, load, window, result, header):
    table = result["table"]
    cells = {kind: sum(table[name][kind] for name in CELL_GROUPS)
             for kind in ("internal", "switching", "leakage", "total")}
    rows = [(name, table[name]) for name in CELL_GROUPS]
    rows += [("standard cells", cells), ("macros", table["macro"]), ("pad", table["pad"]), ("total", table["total"])]
    lines = header + [
        f"load        {load} (+test={window['test']}, {window['start']} to {window['end']} ns, "
        f"clk {window['period_ns']:.3f} ns)",
        f"activity    {result['annotated_pct']:.2f}% of pins from the window's trace",
        f"parasitics  extracted on every net, {result['unannotated_drivers']} drivers on no net left out",
        f"macros      {result['macros']} instances, all in the macro group",
        "",
        f"{'group':<16}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}",
        f"{'':<16}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}{'cells':>8}",
    ]
    for name, row in rows:
        share = f"{100 * row['total'] / cells['total']:>7.1f}%" if name in CELL_GROUPS + ["standard cells"] else ""
        lines.append(f"{name:<16}{row['internal']:>11.4f}{row['switching']:>11.4f}{row['leakage']:>11.4f}"
                     f"{row['total']:>11.4f}{share}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return cells


def summary(results, windows, header):
    """Standard-cell power by group, leakage apart, and the two ratios."""
    lines = header + [
        f"{'load':<9}{'window ns':>14}{'clock':>9}{'seq':>9}{'comb':>9}{'leakage':>9}{'cells':>9}"
        f"{'macros':>9}{'clock %':>9}{'of full':>9}",
    ]
    full = results["full"]["cells"]["total"]
    for load, _, _, _ in pr.LOADS:
        table = results[load]["table"]
        cells = results[load]["cells"]
        dynamic = [table[name]["internal"] + table[name]["switching"] for name in CELL_GROUPS]
        window = f"{windows[load]['start']}-{windows[load]['end']}"
        lines.append(f"{load:<9}{window:>14}" + "".join(f"{value:>9.3f}" for value in dynamic)
                     + f"{cells['leakage']:>9.3f}{cells['total']:>9.3f}{table['macro']['total']:>9.3f}"
                     f"{100 * table['clock']['total'] / cells['total']:>8.1f}%{100 * cells['total'] / full:>8.1f}%")
    lines += ["", "clock, seq and comb are internal plus switching power; leakage is theirs, in mW",
              "clock % is the clock group's share of the load's standard-cell power", ""]

    failures = []
    for load, limit in pr.LIMITS.items():
        share = results[load]["cells"]["total"] / full
        verdict = "ok" if share <= limit else "OVER"
        lines.append(f"ratio {load}/full = {share:.3f}, limit {limit:.2f}: {verdict}")
        if share > limit:
            failures.append(f"{load} load at {100 * share:.1f}% of full load, limit {100 * limit:.0f}%")
    for load, _, _, _ in pr.LOADS:
        if results[load]["annotated_pct"] < pr.ANNOTATED_MIN:
            failures.append(f"{load}: only {results[load]['annotated_pct']:.1f}% of pins have simulated activity")
    return lines, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--out", default=os.path.join(gn.ROOT, "build", "power"))
    args = parser.parse_args()

    started = time.time()
    odb_path = os.path.abspath(args.odb)
    spef = os.path.abspath(args.spef or os.path.join(os.path.dirname(odb_path), "6_final.spef"))
    out = os.path.abspath(args.out)
    tag = f"{os.path.basename(os.path.dirname(odb_path))}_{gn.tag_of(odb_path)}"
    scratch = os.path.join(gn.SCRATCH, "power_reports", tag)
    header = [
        "generated by scripts/power_reports.py (make power-reports)",
        f"database    {odb_path}",
        f"parasitics  {spef}",
        "corner      typical (TT Liberty), func mode, propagated clocks",
        "activity    zero-delay simulation of the final netlist, so glitches are not counted",
        "macros      fakeram Liberty power, a placeholder of the kit: estimates",
    ]
    print("\n".join(header[1:]))

    try:
        for path in (odb_path, spef):
            if not os.path.exists(path):
                raise gn.Failure(f"{path} not found")
        os.makedirs(out, exist_ok=True)
        binary, pins = prepare(odb_path, scratch)
        traces = windows(binary, pins, scratch)
        connected = {pin for net_pins in pins.values() for pin in net_pins}
        results = {}
        for load, _, _, _ in pr.LOADS:
            results[load] = analyse(odb_path, spef, traces[load], connected, load, out)
            results[load]["cells"] = load_report(os.path.join(out, f"{load}.rpt"), load, traces[load],
                                                 results[load], header)
            print(f"{load:<8}done, {time.time() - started:.0f} s")
    except gn.Failure as failure:
        print(f"POWER REPORTS FAIL: {failure}")
        return 1

    lines, failures = summary(results, traces, header)
    lines += [f"  {failure}" for failure in failures]
    lines.append("POWER REPORTS FAIL" if failures else "POWER REPORTS PASS")
    with open(os.path.join(out, "summary.rpt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines[len(header):]))
    print(f"reports in {out}, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
