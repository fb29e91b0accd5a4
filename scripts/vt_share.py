#!/usr/bin/env python3
# ============================================================================
# vt_share.py  SLVT share, utilization and clock tree figures
# ============================================================================
"""Usage:
    vt_share.py [DATABASE.odb | NETLIST.v]

The default is the routed database once it exists, else the placed one. A
netlist gives the SLVT share alone.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn

SLVT_MAX = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR   = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
def tally(masters):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0, "other": 0}
    for master in masters:
        if PHYSICAL.match(master) or master in gn.MACROS:
            continue
        found = FLAVOR.search(master)
        counts[found.group(1) if found else "other"] += 1
    return counts


def netlist_masters(path):
    masters = []
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters.append(found.group(1))
    return masters


# ----------------------------------------------------------------------------
# Database facts, inside openroad -python
# ----------------------------------------------------------------------------
def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    facts = {"masters": [], "cell_area": 0.0, "macro_area": 0.0, "clock_cells": 0,
             "core_area": core.dx() * core.dy() / scale / scale}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        facts["masters"].append(master.getName())
        if master.isBlock():
            facts["macro_area"] += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            facts["cell_area"] += area
        # cells that the tree builder adds
        if inst.getName().startswith(("clkbuf_", "clkload", "delaybuf_")):
            facts["clock_cells"] += 1
    with open(out_path, "w") as out:
        json.dump(facts, out)


CLOCK_SCRIPT = """read_liberty_files
read_db {{{odb}}}
cd {{{root}}}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
{parasitics}
puts "== skew"
report_clock_skew -setup -digits 1
puts "== latency"
report_clock_latency -digits 1
"""


def clock_figures(odb_path, spef):
    libraries = "\n".join(f"read_liberty {{{path}}}" for path in gn.liberty_files() + gn.macro_liberty())
    if spef:
        parasitics = f"read_spef {{{spef}}}"
    else:
        parasitics = f"source {{{os.path.join(gn.PLATFORM, 'setRC.tcl')}}}\nestimate_parasitics -placement"
    script = CLOCK_SCRIPT.format(odb=odb_path, root=gn.ROOT, parasitics=parasitics)
    script = script.replace("read_liberty_files", libraries)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False, dir="/tmp") as tcl:
        tcl.write(script)
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl.name],
                          capture_output=True, text=True, cwd=gn.ROOT)
    os.remove(tcl.name)
    if done.returncode or "== latency" not in done.stdout:
        raise gn.Failure("report_clock_skew or report_clock_latency did not run:\n" + done.stdout[-2000:] + done.stderr[-2000:])
    return done.stdout.split("== skew", 1)[1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "--extract":
        extract(args[1], args[2])
        return 0
    if len(args) > 1:
        print(__doc__)
        return 2
    path = os.path.abspath(args[0] if args else gn.default_database())
    if not os.path.exists(path):
        print(f"VT FAIL: {path} not found")
        return 1

    facts = None
    if path.endswith(".odb"):
        with tempfile.TemporaryDirectory() as scratch:
            out = os.path.join(scratch, "facts.json")
            done = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--extract", path, out],
                                  capture_output=True, text=True)
            if done.returncode or not os.path.exists(out):
                print(done.stdout[-2000:], done.stderr[-2000:])
                print("VT FAIL: the database could not be read")
                return 1
            with open(out) as found:
                facts = json.load(found)
        masters = facts["masters"]
    else:
        masters = netlist_masters(path)

    counts = tally(masters)
    cells = sum(counts.values())
    if not cells:
        print(f"VT FAIL: no standard cells in {path}")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"source       {path}")
    print(f"cells        {cells} (taps, fill, decap and macros left out)")
    print(f"flavors      LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, other {counts['other'] + counts['SRAM']}")
    print(f"SLVT share   {share:.2f}%, limit {SLVT_MAX:.0f}%")
    failures = []
    if share > SLVT_MAX:
        failures.append(f"SLVT share {share:.2f}% above {SLVT_MAX:.0f}%")
    if counts["other"]:
        failures.append(f"{counts['other']} cells of no known flavor")

    if facts:
        utilization = 100.0 * (facts["cell_area"] + facts["macro_area"]) / facts["core_area"]
        print(f"utilization  {utilization:.2f}% (cells, taps and macros over the core)")
        built = facts["clock_cells"] or re.match(r"[4-6]_", os.path.basename(path))
        if not built:
            print("clock tree   none: the database precedes clock tree synthesis, so skew and insertion delay "
                  "are not measured")
        else:
            stage = gn.stage_of(path)
            spef = os.path.join(os.path.dirname(path), "6_final.spef") if stage == "routed" else None
            if spef and not os.path.exists(spef):
                failures.append(f"{spef} not found")
            else:
                try:
                    report = clock_figures(path, spef)
                except gn.Failure as failure:
                    failures.append(str(failure))
                else:
                    print(f"clock tree   {facts['clock_cells']} tree cells, parasitics "
                          f"{'from ' + spef if spef else 'ESTIMATED from placement'}")
                    skew, latency = report.split("== latency", 1)
                    print("clock skew   report_clock_skew -setup")
                    print(skew.strip("\n"))
                    print("latency      report_clock_latency")
                    print(latency.strip("\n"))

    for failure in failures:
        print(f"  {failure}")
    print("VT FAIL" if failures else "VT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
