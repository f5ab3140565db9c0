# ============================================================================
# layout_picture.py
# Small PNG of a placed or routed database
# ============================================================================

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [DRC]
# DRC, if given, is the detailed router's violation report, whose markers are
# drawn as red squares of 3 x 3 pixels over the cells.
# Partitions and macros are drawn as boxes, standard cells as dots coloured by
# the top-level group of their instance name.
import re
import struct
import sys
import zlib

import odb

WIDTH = 800

COLOURS = {
    "partition": (70, 90, 140),
    "macro": (200, 170, 60),
    "u_registers": (90, 170, 90),
    "u_apb_slave": (160, 90, 170),
    "u_crossbar": (210, 90, 70),
    "u_pipeline": (210, 90, 70),
    "u_landing": (210, 90, 70),
    "u_read_staging": (90, 170, 90),
    "u_eject_output": (90, 170, 90),
    "u_slot_grab": (80, 150, 200),
    "u_send": (80, 150, 200),
    "u_flit_store": (160, 90, 170),
    "u_inject_store": (160, 90, 170),
    "u_eject_store": (160, 90, 170),
    "clock": (0, 0, 0),
    "other": (150, 150, 150),
}
CLOCK_CELLS = ("clkbuf", "delaybuf", "clock_balance", "macro_clock", "partition_clock")


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray([255] * (WIDTH * height * 3))


def fill(box, colour, outline=False):
    x1 = int((box.xMin() - die.xMin()) * scale)
    x2 = max(x1 + 1, int((box.xMax() - die.xMin()) * scale))
    y1 = int((die.yMax() - box.yMax()) * scale)
    y2 = max(y1 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y1), min(height, y2)):
        for x in range(max(0, x1), min(WIDTH, x2)):
            edge = x in (x1, x2 - 1) or y in (y1, y2 - 1)
            if outline and not edge:
                continue
            offset = (y * WIDTH + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


# Blocks first, then cells on top
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        kind = "partition" if master.getName() in ("ring_stop", "node_port") else "macro"
        fill(inst.getBBox(), COLOURS[kind])
        fill(inst.getBBox(), (20, 20, 20), outline=True)
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        cells.append(inst)
for inst in cells:
    group = inst.getName().split(".")[0].lstrip("\\")
    if inst.getName().startswith(CLOCK_CELLS):
        group = "clock"
    fill(inst.getBBox(), COLOURS.get(group, COLOURS["other"]))
fill(die, (0, 0, 0), outline=True)

markers = 0
if len(sys.argv) > 3:
    dbu = block.getDbUnitsPerMicron()
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(sys.argv[3]) as report:
        for line in report:
            found = pattern.search(line)
            if not found:
                continue
            x0, y0, x1, y1 = (float(value) * dbu for value in found.groups())
            cx = int((x0 + x1) / 2)
            cy = int((y0 + y1) / 2)
            half = int(1.5 / scale)
            fill(odb.Rect(cx - half, cy - half, cx + half, cy + half), (230, 0, 0))
            markers += 1
    if markers == 0:
        sys.exit(f"layout_picture: no marker read from {sys.argv[3]}")

png(sys.argv[2], WIDTH, height, pixels)
print(f"wrote {sys.argv[2]}: {WIDTH} x {height} pixels, {len(cells)} cells, {markers} markers")
