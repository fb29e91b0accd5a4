# ============================================================================
# bumps.py  Bump lattice feed points for the IR drop analysis
# ============================================================================
# Run as: openroad -python -exit flow/bumps.py ODB OUT_TOML
# Prints the [power] sources of both rails: the M9 and M8 strap crossings
# under each 16 um pad of a 50 um lattice, VDD and VSS alternating.

import sys

import odb

PITCH = 50.0
PAD = 16.0
LAYER_UP, LAYER_ACROSS = "M9", "M8"


def straps(net, layer, scale):
    found = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer:
                continue
            found.append((shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale))
    return found


def lattice(low, high):
    count = int((high - low - PAD) // PITCH) + 1
    first = (low + high) / 2 - (count - 1) * PITCH / 2
    return [first + PITCH * k for k in range(count)]


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    xs = lattice(die.xMin() / scale, die.xMax() / scale)
    ys = lattice(die.yMin() / scale, die.yMax() / scale)

    sources = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            name = "VDD" if (i + j) % 2 == 0 else "VSS"
            net = block.findNet(name)
            up = [s for s in straps(net, LAYER_UP, scale) if abs((s[0] + s[2]) / 2 - x) <= PAD / 2]
            across = [s for s in straps(net, LAYER_ACROSS, scale) if abs((s[1] + s[3]) / 2 - y) <= PAD / 2]
            points = []
            for u in up:
                for a in across:
                    cx, cy = (u[0] + u[2]) / 2, (a[1] + a[3]) / 2
                    if u[1] <= cy <= u[3] and a[0] <= cx <= a[2]:
                        points.append((cx, cy))
            if not points:
                sys.exit(f"bumps: no {name} strap crossing under the pad at ({x:.1f}, {y:.1f})")
            pads[name] += 1
            sources[name].extend(points)

    out = open(sys.argv[2], "w")
    rule = "# " + "=" * 76
    print(rule, file=out)
    print("# saumur_vbr.power.toml  Bump feed points, written by flow/bumps.py", file=out)
    print(rule, file=out)
    print("[power]", file=out)
    print(f"# {len(xs)} x {len(ys)} bumps at {PITCH:g} um, {pads['VDD']} VDD and {pads['VSS']} VSS pads of {PAD:g} um", file=out)
    for name in ("VDD", "VSS"):
        rows = ",\n    ".join(f'["{LAYER_UP}", {x:.3f}, {y:.3f}]' for x, y in sources[name])
        print(f"sources.{name} = [\n    {rows},\n]", file=out)


main()
