# Layout picture of a placed database
import struct
import sys
import zlib

import odb

COLOURS = {
    "u_ring": (214, 96, 77),
    "u_hash": (67, 147, 195),
    "u_hash_feed": (40, 90, 150),
    "u_pending": (120, 180, 90),
    "u_active": (240, 190, 60),
    "u_scheduler": (150, 110, 200),
    "u_tag_check": (230, 130, 190),
    "u_line_buffer": (100, 200, 200),
    "u_config": (160, 160, 100),
    "u_mesh_port": (90, 90, 200),
    "u_mem_port": (60, 150, 120),
}
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for separator in ("/", "."):
        if separator in name:
            name = name.split(separator)[0]
    return name.lstrip("\\")


# Read the database
if len(sys.argv) < 3:
    sys.exit("usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 720
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        start = (y * width + x0) * 3
        pixels[start:(y * width + x1 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)


# Draw cells by unit, then macros on top
counts = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    unit = unit_of(instance.getName())
    counts[unit] = counts.get(unit, 0) + 1
    fill(instance.getBBox(), COLOURS.get(unit, OTHER))
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), MACRO)

# Draw the die outline
for x in range(width):
    for y in (0, height - 1):
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)
for y in range(height):
    for x in (0, width - 1):
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)

write_png(sys.argv[2], width, height, pixels)
print(f"picture: {sys.argv[2]} {width} x {height} pixels, die {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um")
for unit, count in sorted(counts.items(), key=lambda item: -item[1])[:12]:
    print(f"picture: {unit:16s} {count:7d} cells")
