# ==============================================================================
# floorplan_png.py                   Floorplan picture of a final database
# ==============================================================================

# Run as: openroad -python -exit scripts/floorplan_png.py DATABASE PICTURE [WIDTH]

import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy
import odb

database_path, picture_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

BACKGROUND = (16, 17, 20)
CORE       = (44, 46, 52)
CHANNEL    = (30, 58, 96)
CELLS      = (236, 170, 60)
SRAM       = (168, 174, 182)
SRAM_EDGE  = (228, 232, 236)
TEXT       = (240, 240, 240)
DARK_TEXT  = (20, 20, 24)

# Upper straps, colour and opacity by layer
STRAPS = {
    "M7": ((90, 220, 250), 0.55),
    "M8": ((240, 70, 220), 0.45),
    "M9": ((240, 70, 220), 0.45),
}

# Cell tint in steps of local utilization
DENSITY_STEP = 0.1
FULL_DENSITY = 0.6
TINT_OPACITY = 0.8

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if not os.path.isfile(database_path):
    sys.exit(f"floorplan_png.py: no database {database_path}")
database = odb.read_db(odb.dbDatabase.create(), database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def microns(box):
    return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


die = microns(block.getDieArea())
core = microns(block.getCoreArea())
design = block.getName()

# A macro faces east when most of its signal pins lie east of its centre.
srams = []
cell_boxes = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        box = microns(inst.getBBox())
        centre = (box[0] + box[2]) / 2
        east = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
                continue
            pin = microns(iterm.getBBox())
            east += 1 if pin[0] + pin[2] > 2 * centre else -1
        match = re.search(r"bank\\?\[(\d+)\\?\]", inst.getName())
        srams.append((box, match.group(1) if match else inst.getName(), east > 0))
    elif not master.getName().startswith(("TAP", "FILL", "DECAP")):
        cell_boxes.append(microns(inst.getBBox()))
cell_boxes = numpy.array(cell_boxes)

straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() in STRAPS:
                straps.append((wire.getTechLayer().getName(), microns(wire)))

strap_count = {layer: sum(1 for strap in straps if strap[0] == layer) for layer in STRAPS}
if not srams or not len(cell_boxes) or 0 in strap_count.values():
    sys.exit(f"floorplan_png.py: {len(srams)} SRAMs, {len(cell_boxes)} cells and straps "
             f"{strap_count} in {database_path}")
variant = os.path.basename(os.path.dirname(os.path.abspath(database_path)))
title = (f"{design} {variant} {os.path.basename(database_path)}, die {die[2] - die[0]:.1f} x "
         f"{die[3] - die[1]:.1f} um, {len(srams)} SRAMs, {len(cell_boxes):,} cells")

# ------------------------------------------------------------------------------
# Columns and channels
# ------------------------------------------------------------------------------

# SRAMs are grouped into columns by their west edge and named A or B by the
# side that their pins face, as in the floorplan. A gap is a bank channel
# when the pins on both sides face into it.
columns = {}
for sram in srams:
    columns.setdefault(round(sram[0][0], 3), []).append(sram)
columns = [columns[x] for x in sorted(columns)]
facing = [sum(1 if sram[2] else -1 for sram in column) > 0 for column in columns]

column_names = []
count = {True: 0, False: 0}
for east in facing:
    count[east] += 1
    column_names.append(("A" if east else "B") + str(count[east]))

gaps = []
channel_number = 0
for index in range(len(columns) - 1):
    west_edge = max(sram[0][2] for sram in columns[index])
    east_edge = min(sram[0][0] for sram in columns[index + 1])
    if facing[index] and not facing[index + 1]:
        channel_number += 1
        gaps.append((west_edge, east_edge, f"channel {channel_number}"))
    else:
        gaps.append((west_edge, east_edge, "centre"))

# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

MARGIN      = 12
HEADER      = 22
LEGEND      = 56
SUPERSAMPLE = 4

plan_width = width - 2 * MARGIN
scale = plan_width / (die[2] - die[0])
plan_height = int(round((die[3] - die[1]) * scale))
height = MARGIN + HEADER + plan_height + LEGEND
fine_scale = scale * SUPERSAMPLE
fine = numpy.empty((plan_height * SUPERSAMPLE, plan_width * SUPERSAMPLE, 3))
fine[:] = BACKGROUND


def fine_span(box):
    # Rows count from the top of the picture, the database's y from the bottom
    column_0 = int(round((box[0] - die[0]) * fine_scale))
    column_1 = int(round((box[2] - die[0]) * fine_scale))
    row_0 = int(round((die[3] - box[3]) * fine_scale))
    row_1 = int(round((die[3] - box[1]) * fine_scale))
    return slice(row_0, max(row_1, row_0 + 1)), slice(column_0, max(column_1, column_0 + 1))


def paint(box, colour, opacity=1.0):
    area = fine[fine_span(box)]
    area += opacity * (numpy.array(colour, dtype=float) - area)


# ------------------------------------------------------------------------------
# Core and channels
# ------------------------------------------------------------------------------

paint(core, CORE)
for west_edge, east_edge, name in gaps:
    if name != "centre":
        paint((west_edge, core[1], east_edge, core[3]), CHANNEL)

# ------------------------------------------------------------------------------
# Cell density tint
# ------------------------------------------------------------------------------

# Cell boxes are summed on the fine grid by corner differences, averaged to
# picture pixels, then smoothed twice over a 3 um box so that the tint reads
# as local utilization rather than as single cells.
coverage = numpy.zeros((fine.shape[0] + 1, fine.shape[1] + 1))
column_0 = numpy.round((cell_boxes[:, 0] - die[0]) * fine_scale).astype(int)
column_1 = numpy.round((cell_boxes[:, 2] - die[0]) * fine_scale).astype(int)
row_0 = numpy.round((die[3] - cell_boxes[:, 3]) * fine_scale).astype(int)
row_1 = numpy.round((die[3] - cell_boxes[:, 1]) * fine_scale).astype(int)
numpy.add.at(coverage, (row_0, column_0), 1)
numpy.add.at(coverage, (row_0, column_1), -1)
numpy.add.at(coverage, (row_1, column_0), -1)
numpy.add.at(coverage, (row_1, column_1), 1)
coverage = coverage.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]
coverage = coverage.reshape(plan_height, SUPERSAMPLE, plan_width, SUPERSAMPLE).mean(axis=(1, 3))


def box_blur(values, radius):
    size = 2 * radius + 1
    padded = numpy.pad(values, radius, mode="edge")
    summed = numpy.pad(padded.cumsum(axis=0), ((1, 0), (0, 0)))
    values = (summed[size:] - summed[:-size]) / size
    summed = numpy.pad(values.cumsum(axis=1), ((0, 0), (1, 0)))
    return (summed[:, size:] - summed[:, :-size]) / size


radius = max(1, int(round(1.5 * scale)))
density = box_blur(box_blur(coverage, radius), radius)
steps = numpy.floor(numpy.clip(density, 0.0, FULL_DENSITY) / DENSITY_STEP + 0.5) * DENSITY_STEP
tint = TINT_OPACITY * steps / FULL_DENSITY
tint = numpy.repeat(numpy.repeat(tint, SUPERSAMPLE, axis=0), SUPERSAMPLE, axis=1)[:, :, None]
inside = numpy.zeros(tint.shape, dtype=bool)
inside[fine_span(core)] = True
fine += numpy.where(inside, tint, 0.0) * (numpy.array(CELLS, dtype=float) - fine)

# ------------------------------------------------------------------------------
# SRAMs and straps
# ------------------------------------------------------------------------------

for box, label, east in srams:
    paint(box, SRAM_EDGE)
    paint((box[0] + 0.6, box[1] + 0.6, box[2] - 0.6, box[3] - 0.6), SRAM)

for layer, box in straps:
    colour, opacity = STRAPS[layer]
    paint(box, colour, opacity)

# ------------------------------------------------------------------------------
# Picture and text
# ------------------------------------------------------------------------------

picture = numpy.empty((height, width, 3))
picture[:] = BACKGROUND
plan_top = MARGIN + HEADER
plan = fine.reshape(plan_height, SUPERSAMPLE, plan_width, SUPERSAMPLE, 3).mean(axis=(1, 3))
picture[plan_top:plan_top + plan_height, MARGIN:MARGIN + plan_width] = plan

FONT = kdb.TextGenerator.default_generator()
SUBPIXEL = 64


def text_mask(string, cap_height):
    # The font has capitals only, 0.7 of its magnification tall
    region = FONT.text(string.upper(), 1.0 / SUBPIXEL, cap_height / 0.7)
    bounds = region.bbox()
    columns = -(-bounds.width() // SUBPIXEL) + 1
    rows = -(-bounds.height() // SUBPIXEL) + 1
    areas = region.rasterize(kdb.Point(bounds.left, bounds.bottom), kdb.Vector(SUBPIXEL, SUBPIXEL),
                             kdb.Vector(SUBPIXEL, SUBPIXEL), columns, rows)
    return numpy.array(areas, dtype=float)[::-1] / SUBPIXEL ** 2


def overlay(mask, x, y, colour, opacity):
    area = picture[y:y + mask.shape[0], x:x + mask.shape[1]]
    weight = opacity * numpy.clip(mask[:area.shape[0], :area.shape[1]], 0.0, 1.0)[:, :, None]
    area += weight * (numpy.array(colour, dtype=float) - area)


def draw_text(string, x, y, cap_height, colour=TEXT, centred=False):
    mask = text_mask(string, cap_height)
    if centred:
        x -= mask.shape[1] // 2
    overlay(mask, x, y - mask.shape[0] // 2, colour, 1.0)
    return mask.shape[1]


def picture_x(x):
    return MARGIN + int(round((x - die[0]) * scale))


def picture_y(y):
    return plan_top + int(round((die[3] - y) * scale))


# Column and gap names above the plan
header_y = MARGIN + HEADER // 2
for column, name in zip(columns, column_names):
    centre = (min(sram[0][0] for sram in column) + max(sram[0][2] for sram in column)) / 2
    draw_text(name, picture_x(centre), header_y, 9, centred=True)
for west_edge, east_edge, name in gaps:
    draw_text(name, picture_x((west_edge + east_edge) / 2), header_y, 9, centred=True)

# Bank numbers on the SRAMs
for box, label, east in srams:
    draw_text(label, picture_x((box[0] + box[2]) / 2), picture_y((box[1] + box[3]) / 2), 11, DARK_TEXT,
              centred=True)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

legend_top = plan_top + plan_height + 8
draw_text(title, MARGIN, legend_top + 6, 8)

ramp = numpy.linspace(0.0, TINT_OPACITY, 18)[None, :, None]
swatches = [
    ("SRAM and bank", numpy.array(SRAM)),
    ("bank channel", numpy.array(CHANNEL)),
    (f"cells, utilization 0 to {FULL_DENSITY:.0%}", CORE + ramp * (numpy.array(CELLS) - numpy.array(CORE))),
    ("M7 straps", numpy.array(STRAPS["M7"][0])),
    ("M8 and M9 straps", numpy.array(STRAPS["M8"][0])),
]
x = MARGIN
swatch_y = legend_top + 24
for name, swatch in swatches:
    picture[swatch_y - 6:swatch_y + 6, x:x + 18] = swatch
    x += 24 + draw_text(name, x + 24, swatch_y, 8) + 22

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

# Each row takes the filter (none, sub, up or Paeth) with the smallest sum
# of residuals, the usual heuristic, which keeps the tint compact.
pixels = numpy.clip(numpy.round(picture), 0, 255).astype(numpy.int16).reshape(height, width * 3)
left = numpy.hstack([numpy.zeros((height, 3), dtype=numpy.int16), pixels[:, :-3]])
up = numpy.vstack([numpy.zeros((1, width * 3), dtype=numpy.int16), pixels[:-1]])
up_left = numpy.vstack([numpy.zeros((1, width * 3), dtype=numpy.int16), left[:-1]])
estimate = left + up - up_left
distance_left = numpy.abs(estimate - left)
distance_up = numpy.abs(estimate - up)
distance_up_left = numpy.abs(estimate - up_left)
paeth = numpy.where((distance_left <= distance_up) & (distance_left <= distance_up_left), left,
                    numpy.where(distance_up <= distance_up_left, up, up_left))
residuals = numpy.stack([pixels, pixels - left, pixels - up, pixels - paeth]) % 256
cost = numpy.minimum(residuals, 256 - residuals).sum(axis=2)
choice = cost.argmin(axis=0)
filtered = residuals[choice, numpy.arange(height)].astype(numpy.uint8)
filter_types = numpy.array([0, 1, 2, 4], dtype=numpy.uint8)[choice][:, None]
rows = numpy.hstack([filter_types, filtered])


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    output.write(chunk(b"IEND", b""))
print(f"floorplan picture {picture_path}: {width} x {height} px, {title}, "
      + ", ".join(f"{number} {layer} straps" for layer, number in strap_count.items()))
