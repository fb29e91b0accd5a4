# ============================================================================
# layout_picture.py  Placement picture of the block, cells coloured by unit
# ============================================================================
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG
import struct
import sys
import zlib

import odb

WIDTH_PX = 1200

# unit colours, RGB
COLOURS = {
    "u_ingest":  (230, 159, 0),
    "u_base":    (86, 180, 233),
    "u_ordinal": (0, 158, 115),
    "u_lane0":   (240, 228, 66),
    "u_lane1":   (213, 94, 0),
    "u_expand":  (204, 121, 167),
    "u_gather":  (0, 114, 178),
    "u_shade":   (150, 60, 200),
    "u_regs":    (120, 120, 120),
    "u_bist":    (60, 60, 60),
}
OTHER = (190, 190, 190)
MACRO = (40, 40, 40)
SPARE = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def unit_of(name):
    for unit in COLOURS:
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            return unit
    return None


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE PNG")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH_PX / die.dx()
height_px = int(die.dy() * scale) + 1
pixels = [[BACKGROUND] * WIDTH_PX for _ in range(height_px)]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height_px, y1)):
        row = pixels[height_px - 1 - y]
        for x in range(max(0, x0), min(WIDTH_PX, x1)):
            edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
            row[x] = (255, 255, 255) if outline and edge else colour


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = unit_of(inst.getName())
    counts[unit] = counts.get(unit, 0) + 1
    fill(inst.getBBox(), COLOURS.get(unit, OTHER))

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO, outline=True)

# spare cells on top, one pixel taller each side so that a group shows
pad = int(1 / scale) + 1
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        box = inst.getBBox()
        fill(odb.Rect(box.xMin(), box.yMin() - pad, box.xMax(), box.yMax() + pad), SPARE)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH_PX, height_px, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"layout_picture: {unit or 'top'} {count} cells")
print(f"layout_picture: wrote {sys.argv[2]}")
