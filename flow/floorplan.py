# ============================================================================
# floorplan.py  Die, macro and pin plan from the synthesized netlist
# ============================================================================
# Run as: openroad -python -exit flow/floorplan.py NETLIST_ODB OUT_TCL

import math
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION  = 0.54
ASPECT       = 1.5
MARGIN       = 2.16
# Outline frozen with the RTL, sized from its netlist at UTILIZATION
DIE_WIDTH    = 264.87
DIE_HEIGHT   = 176.58
ROW_HALO     = 2.16
CHANNEL      = 18.36
EDGE_GAP     = 10.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# eight rows are 45 M4 tracks, so a macro on this grid has its pins on tracks
MACRO_GRID = 2.16

# Flops that scan.tcl replaces, and their scan twins
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------
# Hierarchical name and master of every macro, by role. Bank i of half A is
# paired with bank i + 4 of half B, so the half select stays beside both.
MACROS = {
    "buf0":  ("u_ingest/u_buf0", "fakeram7_64x256"),
    "buf1":  ("u_ingest/u_buf1", "fakeram7_64x256"),
    "desc0": ("u_lane0/u_desc", "fakeram7_64x256"),
    "desc1": ("u_lane1/u_desc", "fakeram7_64x256"),
    "map0":  ("u_expand/u_map0", "fakeram_256x64"),
    "map1":  ("u_expand/u_map1", "fakeram_256x64"),
}
for bank in range(8):
    MACROS[f"bank{bank}"] = (f"u_gather/u_bank{bank}", "fakeram_256x64")
BANK_PAIRS = [(0, 4), (1, 5), (2, 6), (3, 7)]


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def dbu(value, block):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def find_macro(block, path, master):
    pattern = re.compile("^" + re.escape(path).replace("/", "[./]") + "[./]")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and pattern.match(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} instances of {master} under {path}")
    return found[0]


# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
def measure(block, db):
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    cells = 0.0
    macros = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += um(master.getWidth(), block) * um(master.getHeight(), block)
            continue
        name = master.getName()
        base = name.split("_ASAP7")[0]
        if base.startswith(("BUF", "HB")):
            # the placer removes synthesis buffers and adds back about 60% of
            # their area in its own repair (measured at global placement)
            cells += 0.6 * um(master.getWidth(), block) * um(master.getHeight(), block)
            continue
        if base in SCAN_TWIN:
            master = masters[name.replace(base, SCAN_TWIN[base], 1)]
            flops += 1
        cells += um(master.getWidth(), block) * um(master.getHeight(), block)
    tap = masters["TAPCELL_ASAP7_75t_R"]
    tap_area = um(tap.getWidth(), block) * um(tap.getHeight(), block)
    return cells, macros, flops, tap_area


def tap_estimate(width, height, tap_area):
    # endcaps close every row, and taps were measured at one for every 36 um
    # of row on this platform
    rows = height / ROW_HEIGHT
    return rows * (2 + width / 36.0) * tap_area


def core_size(cells, macros, tap_area):
    taps = 0.0
    for _ in range(20):
        core_area = (cells + macros + taps) / UTILIZATION
        # die is 3:2, the core sits MARGIN inside it
        b = 2 * MARGIN * (ASPECT + 1)
        die_height = (b + math.sqrt(b * b - 4 * ASPECT * (4 * MARGIN * MARGIN - core_area))) / (2 * ASPECT)
        # a north-flush fakeram7_64x256 on the macro grid stays 0.18 um
        # below the core edge when the height is 6 rows above the grid
        rows = round((die_height - 2 * MARGIN) / ROW_HEIGHT)
        candidates = [rows + shift for shift in range(-12, 12) if (rows + shift) % 8 == 6]

        # The die keeps 3:2 exactly, and the row count whose core comes
        # nearest the utilization target is taken.
        best = None
        for count in candidates:
            height = count * ROW_HEIGHT
            width = snap(ASPECT * (height + 2 * MARGIN) - 2 * MARGIN, SITE_WIDTH)
            miss = abs(width * height - core_area)
            if best is None or miss < best[0]:
                best = (miss, width, height)
        _, width, height = best
        taps = tap_estimate(width, height, tap_area)
    return width, height, taps


# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------
def arrange(width, height, size):
    """Lower-left corner in core coordinates and orientation of each role.

    fakeram pins lie on the west edge in R0, so MY faces them east."""
    wide_w, wide_h = size["fakeram7_64x256"]
    bank_w, bank_h = size["fakeram_256x64"]
    place = {}

    # gather: two rows of two bank pairs, flush with the east edge
    pair_width = 2 * bank_w + CHANNEL
    gather_west = width - 2 * pair_width
    spare = height - 2 * bank_h
    middle = max(CHANNEL, spare / 3)
    band = (spare - middle) / 2
    rows = [height - band - bank_h, band]
    for index, (half_a, half_b) in enumerate(BANK_PAIRS):
        x = gather_west + (index % 2) * pair_width
        y = rows[index // 2]
        place[f"bank{half_a}"] = (x, y, "MY")
        place[f"bank{half_b}"] = (x + bank_w + CHANNEL, y, "R0")

    # run path: buffers on the north edge, maps on the south edge
    run_width = gather_west - CHANNEL
    buffers = 2 * wide_w + CHANNEL
    x = (run_width - buffers) / 2
    x = x if x >= EDGE_GAP else 0.0
    place["buf0"] = (x, height - wide_h, "MY")
    place["buf1"] = (x + wide_w + CHANNEL, height - wide_h, "R0")

    maps = 2 * bank_w + CHANNEL
    x = (run_width - maps) / 2
    place["map0"] = (x, 0.0, "MY")
    place["map1"] = (x + bank_w + CHANNEL, 0.0, "R0")

    # descriptor copies flank the lanes, facing inward, midway up
    low = bank_h + CHANNEL / 2
    high = height - wide_h - CHANNEL / 2
    y = (low + high - wide_h) / 2
    place["desc0"] = (0.0, y, "MY")
    place["desc1"] = (run_width - wide_w, y, "R0")

    regions = {"run": (0.0, run_width), "gather": (gather_west, width),
               "maps": (place["map0"][0], place["map1"][0] + bank_w),
               "buffers": (place["buf0"][0], place["buf1"][0] + wide_w)}
    return place, regions


def check_arrangement(place, size_of, width, height):
    boxes = []
    for role, (x, y, _) in place.items():
        w, h = size_of[role]
        if x < -1e-6 or y < -1e-6 or x + w > width + 1e-6 or y + h > height + 1e-6:
            sys.exit(f"floorplan: {role} leaves the core")
        for name, edge in (("west", x), ("south", y), ("east", width - x - w), ("north", height - y - h)):
            if 1e-6 < edge < EDGE_GAP:
                sys.exit(f"floorplan: {role} stands {edge:.2f} um from the {name} edge")
        boxes.append((role, x, y, x + w, y + h))
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6 and a[2] < b[4] - 1e-6 and b[2] < a[4] - 1e-6:
                sys.exit(f"floorplan: {a[0]} overlaps {b[0]}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def spread(names, low, high, pitch):
    if not names:
        return []
    step = (high - low) / len(names)
    return [(name, snap(low + step * (k + 0.5), pitch)) for k, name in enumerate(names)]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def pin_plan(ports, place, regions, size, core_x, core_y, width, height):
    def group(prefix):
        return sorted([p for p in ports if p.startswith(prefix)], key=lambda p: (re.sub(r"\[\d+\]$", "", p), bit(p)))

    def by_column(prefix):
        # data slice s lives in bank pair s, whose column is s % 2
        data = group(prefix + "_data")
        columns = [[], []]
        for name in data:
            columns[(bit(name) // 64) % 2].append(name)
        return columns

    pins = []
    pitch_v, offset_v = 0.048, 0.012
    pitch_h, offset_h = 0.048, 0.012
    gather_west, gather_east = regions["gather"]
    column_width = (gather_east - gather_west) / 2

    def north(names, low, high):
        for name, x in spread(names, core_x + low, core_x + high, pitch_v):
            pins.append((name, "M5", x + offset_v, "north"))

    def south(names, low, high):
        for name, x in spread(names, core_x + low, core_x + high, pitch_v):
            pins.append((name, "M5", x + offset_v, "south"))

    def west(names, low, high):
        for name, y in spread(names, core_y + low, core_y + high, pitch_h):
            pins.append((name, "M4", y + offset_h, "west"))

    # north: tile store over the run buffers, cache over the banks
    north(group("run_"), *regions["buffers"])
    control = group("req_") + [p for p in group("ret_") if not p.startswith("ret_data")]
    north(control, gather_west - CHANNEL, gather_west)
    for column, names in enumerate(by_column("ret")):
        low = gather_west + column * column_width
        north(names, low, low + column_width)

    # south: pixel stream under the maps, attribute port under the banks
    south(group("pix_"), *regions["maps"])
    control = [p for p in group("attr_") if not p.startswith("attr_data")]
    south(control, gather_west - CHANNEL, gather_west)
    for column, names in enumerate(by_column("attr")):
        low = gather_west + column * column_width
        south(names, low, low + column_width)

    # west: clocks, test and APB, clear of the flush descriptor copy
    desc_y = place["desc0"][1]
    desc_h = size["fakeram7_64x256"][1]
    upper = ["clk", "rst_n"] + group("test_")
    lower = ["pclk", "presetn"] + group("apb_")
    west(upper, desc_y + desc_h + ROW_HALO + 2, height - 2)
    west(lower, 2, desc_y - ROW_HALO - 2)

    placed = {p[0] for p in pins}
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"floorplan: no edge for ports {missing[:8]}")
    return pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    odb_path, out_path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    cells, macro_area, flops, tap_area = measure(block, db)

    instances = {}
    size = {}
    size_of = {}
    for role, (path, master) in MACROS.items():
        inst = find_macro(block, path, master)
        instances[role] = inst
        m = inst.getMaster()
        # sizes rounded up to the placement grid keep abutting macros apart
        size[master] = (math.ceil(um(m.getWidth(), block) / SITE_WIDTH - 1e-6) * SITE_WIDTH,
                        math.ceil(um(m.getHeight(), block) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT)
        size_of[role] = size[master]

    # the placer buffers every port but the clocks
    buffer = db.findMaster("BUFx2_ASAP7_75t_R")
    ports = [bterm.getName() for bterm in block.getBTerms()]
    cells += (len(ports) - 2) * um(buffer.getWidth(), block) * um(buffer.getHeight(), block)

    sized_width, sized_height, taps = core_size(cells, macro_area, tap_area)
    width = DIE_WIDTH - 2 * MARGIN
    height = DIE_HEIGHT - 2 * MARGIN
    taps = tap_estimate(width, height, tap_area)
    print("floorplan: outline fixed at %.2f x %.2f um, the netlist alone would size %.2f x %.2f um"
          % (DIE_WIDTH, DIE_HEIGHT, sized_width + 2 * MARGIN, sized_height + 2 * MARGIN))

    place, regions = arrange(width, height, size)
    check_arrangement(place, size_of, width, height)

    core_x = core_y = MARGIN
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (core_x, core_y, core_x + width, core_y + height)

    pins = pin_plan(ports, place, regions, size, core_x, core_y, width, height)

    with open(out_path, "w") as out:
        out.write("# Generated by flow/floorplan.py from %s\n" % odb_path)
        out.write("# cells %.1f um2 (%d flops as scan), taps %.1f um2, macros %.1f um2\n"
                  % (cells, flops, taps, macro_area))
        out.write("set ::floorplan_die  {%.3f %.3f %.3f %.3f}\n" % die)
        out.write("set ::floorplan_core {%.3f %.3f %.3f %.3f}\n" % core)
        out.write("set ::floorplan_utilization %.4f\n"
                  % ((cells + taps + macro_area) / (width * height)))
        out.write("set ::floorplan_macros {\n")
        for role, (x, y, orient) in place.items():
            x = core_x + snap_down(x, SITE_WIDTH)
            y = core_y + snap_down(y, MACRO_GRID)
            out.write("  {%s %s %.3f %.3f %s}\n" % (role, instances[role].getName(), x, y, orient))
        out.write("}\n")
        out.write("set ::floorplan_pins {\n")
        for name, layer, position, edge in pins:
            out.write("  {{%s} %s %s %.3f}\n" % (name, layer, edge, position))
        out.write("}\n")
    print("floorplan: core %.2f x %.2f um, die %.2f x %.2f um, estimated utilization %.1f%%"
          % (width, height, die[2], die[3], 100 * (cells + taps + macro_area) / (width * height)))


main()
