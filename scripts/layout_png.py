# ==============================================================================
# layout_png.py                      Layout picture of a database
# ==============================================================================

# Run as: openroad -python -exit scripts/layout_png.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import odb

COLOURS = {
    "sram":   (150, 150, 150),
    "flop":   (60, 110, 220),
    "gate":   (250, 200, 40),
    "buffer": (220, 80, 70),
    "logic":  (70, 170, 90),
    "tap":    (70, 70, 70),
    "pin":    (255, 255, 0),
}

BACKGROUND = (12, 12, 16)
CORE_EDGE  = (110, 110, 130)


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if name.startswith(("TAP", "FILL", "DECAP")):
        return "tap"
    return "logic"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
scale = width / die.dx()
height = int(round(die.dy() * scale))
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour, outline=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    # Rows count from the top of the picture, the database's y from the bottom
    y0 = max(0, height - 1 - int((box.yMax() - die.yMin()) * scale))
    y1 = min(height - 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


# Standard cells first, so macros and pins stay on top
order = {"tap": 0, "logic": 1, "buffer": 2, "flop": 3, "gate": 4, "sram": 5}
instances = sorted(block.getInsts(), key=lambda inst: order[kind_of(inst.getMaster())])
for inst in instances:
    if not inst.isPlaced():
        continue
    fill(inst.getBBox(), COLOURS[kind_of(inst.getMaster())])

fill(block.getCoreArea(), CORE_EDGE, outline=True)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            grown = odb.Rect(shape.xMin() - 400, shape.yMin() - 400, shape.xMax() + 400, shape.yMax() + 400)
            fill(grown, COLOURS["pin"])

write_png(sys.argv[2], width, height, pixels)
print(f"layout picture {sys.argv[2]}: {width} x {height} px of {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um")
