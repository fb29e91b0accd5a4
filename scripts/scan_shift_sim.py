#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Shift simulation through every scan chain
# ============================================================================
"""Usage:
    scan_shift_sim.py [NETLIST] [--odb DATABASE] [--cycles N]

NETLIST defaults to the netlist written from DATABASE, which defaults to the
routed database once it exists, else the placed one. The chains that the
simulation measures are compared with those traced in DATABASE.
"""

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn

CHAINS      = 8
MIN_OVERLAP = 512
PASSING     = re.compile(r"^(BUF|HB)")
INVERTING   = re.compile(r"^(INV|CKINV)")
LOCKUP      = re.compile(r"^DLL")


# ----------------------------------------------------------------------------
# Chains in the database, inside openroad -python
# ----------------------------------------------------------------------------
def trace(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    # next scan input or scan port behind a net, through buffers, inverters
    # and lockup latches, with the inversions on the way
    def follow(net):
        frontier, seen = [(net, 0, 0)], set()
        while frontier:
            current, inversions, latches = frontier.pop(0)
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("test_scan_out"):
                    return ("port", bterm.getName()), inversions, latches
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if cell.startswith("SDFH") and pin == "SI":
                    return ("flop", iterm.getInst()), inversions, latches
                if PASSING.match(cell) and pin == "A":
                    frontier.append((iterm.getInst().findITerm("Y").getNet(), inversions, latches))
                elif INVERTING.match(cell) and pin == "A":
                    frontier.append((iterm.getInst().findITerm("Y").getNet(), inversions + 1, latches))
                elif LOCKUP.match(cell) and pin == "D":
                    frontier.append((iterm.getInst().findITerm("Q").getNet(), inversions, latches + 1))
        return None, 0, 0

    chains = []
    for index in range(CHAINS):
        start = block.findBTerm(f"test_scan_in[{index}]")
        chain = {"input": f"test_scan_in[{index}]", "output": "", "length": 0,
                 "inversions": 0, "lockups": 0, "first": "", "last": ""}
        chains.append(chain)
        if start is None or start.getNet() is None:
            continue
        target, inversions, latches = follow(start.getNet())
        visited = set()
        while target is not None and target[0] == "flop" and target[1].getName() not in visited:
            flop = target[1]
            visited.add(flop.getName())
            chain["length"] += 1
            chain["inversions"] += inversions + 1
            chain["lockups"] += latches
            chain["first"] = chain["first"] or flop.getName()
            chain["last"] = flop.getName()
            target, inversions, latches = follow(flop.findITerm("QN").getNet())
        if target is not None and target[0] == "port":
            chain["output"] = target[1]
            chain["inversions"] += inversions
            chain["lockups"] += latches

    # Spare flip-flops stay off the chains (flow/spares.tcl).
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    spares = sum(1 for inst in scan if inst.getName().startswith("spare_"))
    with open(out_path, "w") as out:
        json.dump({"chains": chains, "flops": len(scan) - spares, "spares": spares}, out, indent=1)


def database_chains(odb_path, scratch):
    out = os.path.join(scratch, "chains.json")
    if not gn.fresh(out, odb_path, os.path.abspath(__file__)):
        gn.run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--trace", odb_path, out],
               out + ".log")
    with open(out) as found:
        return json.load(found)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build(netlist, scratch):
    cells = gn.cell_models(os.path.join(gn.SCRATCH, "cells", "asap7_tt.v"))
    models = [cells, gn.CLOCK_GATE] + gn.MACRO_MODELS
    missing = gn.missing_modules(netlist, [cells, gn.CLOCK_GATE] + gn.MACRO_MODELS[1:])
    if missing:
        raise gn.Failure(f"no model for {', '.join(missing)}")

    sources = [os.path.join(gn.ROOT, path) for path in models] + [netlist, os.path.join(gn.ROOT, "tb/scan_shift_tb.sv")]
    binary = os.path.join(scratch, "obj", "scan_shift")
    if gn.fresh(binary, *sources):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", "8", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(scratch, "obj"), "-o", "scan_shift"]
    gn.run(command + sources, os.path.join(scratch, "build.log"))
    return binary


def simulate(binary, cycles, scratch):
    log = os.path.join(scratch, "shift.log")
    gn.run([binary, f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"], log)
    inputs, outputs = [], []
    done = False
    with open(log) as text:
        for line in text:
            found = re.match(r"SHIFT (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-FxXzZ]{2})", line)
            if found:
                inputs.append(int(found.group(2), 16))
                outputs.append(int(found.group(3), 16) if re.fullmatch(r"[0-9a-fA-F]{2}", found.group(3)) else None)
            done = done or line.startswith("SHIFT DONE")
    if not done or len(inputs) != cycles:
        raise gn.Failure(f"shift simulation ended after {len(inputs)} of {cycles} cycles (see {log})")
    return inputs, outputs


def measure(inputs, outputs, chain):
    """Length and inversion that explain a chain's output, or None."""
    cycles = len(inputs)
    bits_in = sum(((inputs[n] >> chain) & 1) << n for n in range(cycles))
    known = [outputs[n] is not None for n in range(cycles)]
    bits_out = sum((((outputs[n] or 0) >> chain) & 1) << n for n in range(cycles))
    mask_known = sum(1 << n for n in range(cycles) if known[n])

    found = []
    for delay in range(cycles - MIN_OVERLAP):
        window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
        window &= mask_known
        difference = (bits_out ^ (bits_in << delay)) & window
        if difference == 0:
            found.append((delay + 1, 0))
        elif difference == window:
            found.append((delay + 1, 1))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--trace":
        trace(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--odb", default=gn.default_database())
    parser.add_argument("--cycles", type=int, default=0)
    args = parser.parse_args()

    odb_path = os.path.abspath(args.odb)
    stage = gn.stage_of(odb_path)
    try:
        if args.netlist:
            netlist = os.path.abspath(args.netlist)
            if not os.path.exists(netlist):
                raise gn.Failure(f"{netlist} not found")
        else:
            netlist = gn.write_netlist(odb_path, os.path.join(gn.SCRATCH, f"{gn.tag_of(odb_path)}.v"))
        key = hashlib.sha1(netlist.encode()).hexdigest()[:8]
        scratch = os.path.join(gn.SCRATCH, "scan", f"{os.path.basename(netlist).split('.')[0]}_{key}")
        os.makedirs(scratch, exist_ok=True)

        print(f"database {odb_path} ({stage})")
        print(f"netlist  {netlist}")
        expected = database_chains(odb_path, scratch)
        chains = expected["chains"]
        longest = max(chain["length"] for chain in chains)
        cycles = args.cycles or 2 * longest + MIN_OVERLAP
        binary = build(netlist, scratch)
        inputs, outputs = simulate(binary, cycles, scratch)
    except gn.Failure as failure:
        print(f"SCAN FAIL: {failure}")
        return 1

    failures = []
    total = sum(chain["length"] for chain in chains)
    if total != expected["flops"]:
        failures.append(f"the database chains hold {total} of {expected['flops']} scan flops")

    print(f"{cycles} shift cycles at 10 ns, test_mode=1 test_scan_en=1")
    print(f"{expected['flops']} scan flops of the design, {expected.get('spares', 0)} spare flops off the chains")
    print(f"{'chain':<6}{'database':>10}{'parity':>8}{'lockups':>9}{'simulated':>11}{'parity':>8}  result")
    for index, chain in enumerate(chains):
        parity = chain["inversions"] % 2
        found = measure(inputs, outputs, index)
        if chain["output"] != f"test_scan_out[{index}]":
            failures.append(f"chain {index} ends at '{chain['output']}' in the database")
        if len(found) == 1:
            length, inverted = found[0]
            simulated = f"{length:>11}{inverted:>8}"
            ok = length == chain["length"] and inverted == parity
            if not ok:
                failures.append(f"chain {index}: simulated {length} flops, inversion {inverted}; "
                                f"database {chain['length']}, inversion {parity}")
        else:
            simulated = f"{'none' if not found else 'several':>11}{'-':>8}"
            ok = False
            failures.append(f"chain {index}: the output follows no single shifted copy of the input")
        print(f"{index:<6}{chain['length']:>10}{parity:>8}{chain['lockups']:>9}{simulated}  {'ok' if ok else 'MISMATCH'}")

    for failure in failures:
        print(f"  {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
