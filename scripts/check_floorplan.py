#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ============================================================================
"""Usage:
    check_floorplan.py PLACED_ODB     read the database (through openroad -python)
    check_floorplan.py --case FILE    check facts written earlier, as JSON
"""

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION   = (53.0, 55.0)
DIE           = (0.0, 0.0, 264.87, 176.58)
ASPECT        = 1.5
ASPECT_SLACK  = 0.01
EDGE_GAP      = 10.0
CHANNEL       = 14.0
HALO          = 2.0
CHAINS        = 8
SPARE_PREFIX  = "spare_"
SPARE_MIX     = {"NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "AO21x1": 1, "OA21x2": 1, "AO22x1": 1,
                 "BUFx2": 1, "SDFHx1": 1, "TIELOx1": 2}
SPARE_GROUPS  = 70
SPARE_REGIONS = (3, 2)
SPARE_BIST    = (20.0, 4)
GRID          = (0.054, 2.160)
LAYERS        = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SUPPLY_LAYER  = "M9"
MACROS        = (["u_ingest/u_buf0", "u_ingest/u_buf1", "u_lane0/u_desc", "u_lane1/u_desc",
                  "u_expand/u_map0", "u_expand/u_map1"] + [f"u_gather/u_bank{i}" for i in range(8)])
PIN_SIDES     = [("run_", "north"), ("req_", "north"), ("ret_", "north"),
                 ("pix_", "south"), ("attr_", "south"),
                 ("apb_", "west"), ("test_", "west"),
                 ("clk", "west"), ("rst_n", "west"), ("pclk", "west"), ("presetn", "west")]


# ----------------------------------------------------------------------------
# Extraction, inside openroad -python
# ----------------------------------------------------------------------------
def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(b):
        return [b.xMin() / scale, b.yMin() / scale, b.xMax() / scale, b.yMax() / scale]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    cells = 0.0
    spares = {}
    bist = []
    macros = []
    flops = {"plain": 0, "scan": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            xs = []
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                found, x, _ = iterm.getAvgXY()
                if found:
                    xs.append(x / scale)
            bbox = box(inst.getBBox())
            middle = (bbox[0] + bbox[2]) / 2
            side = "east" if xs and sum(xs) / len(xs) > middle else "west"
            macros.append({"name": inst.getName(), "master": name, "box": bbox, "area": area,
                           "orient": inst.getOrient(), "pins": side,
                           "status": inst.getPlacementStatus()})
            continue
        if name.startswith(("FILLER", "DECAP")):
            continue
        cells += area
        if inst.getName().startswith(SPARE_PREFIX):
            group = inst.getName().split("_")[1]
            bbox = box(inst.getBBox())
            inputs = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.isOutputSignal():
                    continue
                net = iterm.getNet()
                driver = ""
                if net is not None:
                    for other in net.getITerms():
                        if other.isOutputSignal():
                            driver = other.getInst().getName()
                inputs[iterm.getMTerm().getName()] = driver
            spares.setdefault(group, []).append({
                "name": inst.getName(), "cell": re.sub(r"_ASAP7_75t_\w+$", "", name),
                "x": (bbox[0] + bbox[2]) / 2, "y": (bbox[1] + bbox[3]) / 2,
                "dont_touch": bool(inst.isDoNotTouch()), "inputs": inputs})
            continue
        if inst.getName().startswith("u_bist/"):
            bist.append(box(inst.getBBox()))
        if name.startswith("DFFHQN") or name.startswith("DFFHQx"):
            flops["plain"] += 1
        if name.startswith("SDFH") and not inst.getName().startswith(SPARE_PREFIX):
            flops["scan"] += 1
    facts["cell_area"] = cells
    facts["macros"] = macros
    facts["flops"] = flops
    facts["spares"] = spares
    facts["bist_centre"] = ([sum(b[0] + b[2] for b in bist) / 2 / len(bist),
                             sum(b[1] + b[3] for b in bist) / 2 / len(bist)] if bist else None)

    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]
    facts["soft_blockages"] = [box(b.getBBox()) for b in block.getBlockages() if b.isSoft()]

    die = facts["die"]
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            pins[bterm.getName()] = "unplaced"
            continue
        x, y = x / scale, y / scale
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        pins[bterm.getName()] = min(edges, key=edges.get)
    facts["pins"] = pins

    supply = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        supply[net.getName()] = sorted(layers)
    facts["supply_layers"] = supply

    # chains, traced from each scan input through SI pins
    def loads(net):
        return [] if net is None else [i for i in net.getITerms() if i.isInputSignal()]

    # the next SI pin or scan output behind a net, through buffers and
    # lockup latches only
    def follow(net):
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("test_scan_out"):
                    return None, bterm.getName()
            for iterm in loads(current):
                if iterm.getInst().getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    return iterm.getInst(), ""
            for iterm in loads(current):
                cell = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if re.match(r"(BUF|HB|DLL)", cell) and pin in ("A", "D"):
                    frontier.append(iterm.getInst().findITerm("Y" if pin == "A" else "Q").getNet())
        return None, ""

    chains = []
    for index in range(64):
        start = block.findBTerm(f"test_scan_in[{index}]")
        if start is None:
            break
        length, last, end = 0, "", ""
        visited = set()
        flop, end = follow(start.getNet())
        while flop is not None and flop.getName() not in visited:
            visited.add(flop.getName())
            length += 1
            last = flop.getName()
            flop, end = follow(flop.findITerm("QN").getNet())
        chains.append({"input": f"test_scan_in[{index}]", "output": end, "length": length, "last": last,
                       "spares": sorted(name for name in visited if name.startswith(SPARE_PREFIX))})
    facts["chains"] = chains

    with open(out_path, "w") as out:
        json.dump(facts, out, indent=1)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def flow_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(facts, settings):
    failures = []
    fail = failures.append
    die, core = facts["die"], facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # outline
    macro_area = sum(m["area"] for m in facts["macros"])
    utilization = 100 * (facts["cell_area"] + macro_area) / core_area
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {utilization:.2f}% outside {UTILIZATION[0]}..{UTILIZATION[1]}%")
    if any(abs(a - b) > 0.001 for a, b in zip(die, DIE)):
        fail("die %s, not the frozen outline %s" % (die, list(DIE)))
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect / ASPECT - 1) > ASPECT_SLACK:
        fail(f"die aspect {aspect:.3f}, not 3:2")

    # macros
    names = {re.sub(r"[./]u_ram$", "", m["name"]): m for m in facts["macros"]}
    for path in MACROS:
        if path not in names:
            fail(f"macro {path} missing")
    for macro in facts["macros"]:
        name, b = macro["name"], macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            fail(f"{name} is not fixed ({macro['status']})")
        if macro["orient"] not in ("R0", "MY", "MX", "R180"):
            fail(f"{name} turned to {macro['orient']}, its M4 stripes no longer cross M5")
        for offset, pitch in ((b[0] - core[0], GRID[0]), (b[1] - core[1], GRID[1])):
            if abs(offset / pitch - round(offset / pitch)) * pitch > 0.001:
                fail(f"{name} is off the placement grid")
        gaps = {"west": b[0] - core[0], "south": b[1] - core[1], "east": core[2] - b[2], "north": core[3] - b[3]}
        for edge, gap in gaps.items():
            if gap < -1e-3:
                fail(f"{name} leaves the core on the {edge}")
            elif 0.3 < gap < EDGE_GAP - 1e-3:
                fail(f"{name} stands {gap:.2f} um from the {edge} core edge")
        # pins face logic: a channel on the pin side
        side = macro["pins"]
        if gaps[side] < CHANNEL:
            fail(f"{name} faces its pins to the {side} core edge")
        reach = [b[0] - CHANNEL, b[1], b[0], b[3]] if side == "west" else [b[2], b[1], b[2] + CHANNEL, b[3]]
        for other in facts["macros"]:
            if other is not macro and overlaps(reach, other["box"]):
                fail(f"{name} pins face {other['name']} across less than {CHANNEL} um")
        # keep-outs
        halo = [b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO]
        if any(overlaps(halo, row) for row in facts["rows"]):
            fail(f"{name} has rows inside its {HALO} um halo")
        room = [b[0] - HALO - 1, b[1], b[0], b[3]] if side == "west" else [b[2], b[1], b[2] + HALO + 1, b[3]]
        if not any(overlaps(room, blockage) for blockage in facts["soft_blockages"]):
            fail(f"{name} has no hold-buffer room along its pins")
    for i, a in enumerate(facts["macros"]):
        for b in facts["macros"][i + 1:]:
            if overlaps(a["box"], b["box"]):
                fail(f"{a['name']} overlaps {b['name']}")

    # bank pairs face each other
    for bank in range(4):
        a, b = names.get(f"u_gather/u_bank{bank}"), names.get(f"u_gather/u_bank{bank + 4}")
        if a and b:
            left, right = (a, b) if a["box"][0] < b["box"][0] else (b, a)
            facing = left["pins"] == "east" and right["pins"] == "west" and abs(left["box"][1] - right["box"][1]) < 1
            if not facing:
                fail(f"banks {bank} and {bank + 4} are not a facing pair")

    # pins
    for port, edge in facts["pins"].items():
        want = [side for prefix, side in PIN_SIDES if port == prefix or (prefix.endswith("_") and port.startswith(prefix))]
        if not want:
            fail(f"port {port} belongs to no interface")
        elif edge != want[0]:
            fail(f"port {port} on the {edge} edge, not {want[0]}")

    # scan
    if facts["flops"]["plain"]:
        fail(f"{facts['flops']['plain']} flops without scan")
    chains = [c for c in facts["chains"] if c["output"] and c["length"]]
    if len(chains) != CHAINS:
        fail(f"{len(chains)} stitched scan chains, not {CHAINS}")
    else:
        lengths = [c["length"] for c in chains]
        if max(lengths) - min(lengths) > 1:
            fail(f"scan chains unbalanced: {lengths}")
        if sum(lengths) != facts["flops"]["scan"]:
            fail(f"chains hold {sum(lengths)} of {facts['flops']['scan']} scan flops")
        for chain in chains:
            if "first_stage" in chain["last"]:
                fail(f"{chain['input']} ends on synchronizer stage {chain['last']}")

    # spare cells
    spares = facts.get("spares", {})
    if len(spares) < SPARE_GROUPS:
        fail(f"{len(spares)} spare groups, fewer than {SPARE_GROUPS}")
    centres = {}
    for group, members in spares.items():
        mix = {}
        for member in members:
            mix[member["cell"]] = mix.get(member["cell"], 0) + 1
            if member["dont_touch"] != (member["cell"] != "SDFHx1"):
                fail(f"{member['name']} dont_touch is {member['dont_touch']}")
            for pin, driver in member["inputs"].items():
                if not (driver.startswith(f"{SPARE_PREFIX}{group}_tie") or member["cell"] == "TIELOx1"):
                    fail(f"{member['name']}/{pin} is not tied in its group ({driver or 'open'})")
        if mix != SPARE_MIX:
            fail(f"spare group {group} holds {mix}")
        centres[group] = (sum(m["x"] for m in members) / len(members), sum(m["y"] for m in members) / len(members))
    columns, rows = SPARE_REGIONS
    width, height = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows
    regions = {}
    for x, y in centres.values():
        key = (min(int((x - core[0]) / width), columns - 1), min(int((y - core[1]) / height), rows - 1))
        regions[key] = regions.get(key, 0) + 1
    for column in range(columns):
        for row in range(rows):
            if not regions.get((column, row)):
                fail(f"no spare group in region column {column}, row {row}")
    bist = facts.get("bist_centre")
    radius, least = SPARE_BIST
    near = [g for g, (x, y) in centres.items() if bist and abs(x - bist[0]) + abs(y - bist[1]) <= radius]
    if len(near) < least:
        fail(f"{len(near)} spare groups within {radius} um of u_bist, fewer than {least}")
    for chain in facts["chains"]:
        if chain.get("spares"):
            fail(f"{chain['input']} passes spare flops {chain['spares'][:3]}")

    # layers
    for name, value in LAYERS.items():
        if settings.get(name) != value:
            fail(f"{name} is {settings.get(name)}, not {value}")
    for net in ("VDD", "VSS"):
        layers = facts["supply_layers"].get(net, [])
        if SUPPLY_LAYER not in layers:
            fail(f"{net} has no {SUPPLY_LAYER} straps")

    return failures, utilization, aspect


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == "--extract":
        extract(args[1], args[2])
        return 0
    if len(args) == 2 and args[0] == "--case":
        with open(args[1]) as case:
            facts = json.load(case)
        settings = facts.pop("settings", flow_settings())
    elif len(args) == 1:
        if not os.path.exists(args[0]):
            print(f"FLOORPLAN FAIL: {args[0]} not found")
            return 1
        with tempfile.TemporaryDirectory() as scratch:
            out = os.path.join(scratch, "facts.json")
            run = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__),
                                  "--extract", args[0], out], capture_output=True, text=True)
            if run.returncode or not os.path.exists(out):
                print(run.stdout[-2000:], run.stderr[-2000:])
                print("FLOORPLAN FAIL: the database could not be read")
                return 1
            with open(out) as found:
                facts = json.load(found)
        settings = flow_settings()
    else:
        print(__doc__)
        return 2

    failures, utilization, aspect = check(facts, settings)
    chains = [c["length"] for c in facts["chains"] if c["output"]]
    print(f"utilization {utilization:.2f}%, aspect {aspect:.3f}, macros {len(facts['macros'])}, "
          f"chains {chains}, spare groups {len(facts.get('spares', {}))}")
    for failure in failures:
        print(f"  {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
