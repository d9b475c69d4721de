# ==============================================================================
# congestion_map.py: global-route demand map of the register file column
# ==============================================================================
#
# python3 scripts/congestion_map.py GUIDES DEF PNG
# Demand is counted from the route guides, one track per net and gcell on
# each layer; capacity is the tracks that cross a gcell less the router's
# reserve, and none on M1 to M4 over a macro.

import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

guide_file, def_file, png_file = sys.argv[1:4]
upper = float(os.environ["GRT_ADJUST_UPPER"])
top = float(os.environ["GRT_ADJUST_TOP"])
reserve = {"M2": float(os.environ["GRT_ADJUST_M2"]), "M3": upper, "M4": upper, "M5": upper, "M6": top, "M7": top}
pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = ("M2", "M4", "M6")
vertical = ("M3", "M5", "M7")

# Die, macros and notch from the DEF
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)",
                                                  re.search(r"DIEAREA([^;]*);", text).group(1))]
width = max(x for x, _ in points) / dbu
height = max(y for _, y in points) / dbu
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (fake\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
    size = (33.25, 46.8) if master.startswith("fakeram") else (6.08, 16.8)
    macros.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + size[0], int(y) / dbu + size[1]))

# Guides
boxes = []
sizes = Counter()
with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[4] in pitch:
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))
            sizes[round(min(x1 - x0, y1 - y0), 3)] += 1
gcell = sizes.most_common(1)[0][0]
columns = int(numpy.ceil(width / gcell))
rows = int(numpy.ceil(height / gcell))

demand = defaultdict(lambda: numpy.zeros((rows, columns)))
for x0, y0, x1, y1, layer in boxes:
    c0, c1 = int(x0 / gcell + 0.01), max(int(numpy.ceil(x1 / gcell - 0.01)), int(x0 / gcell + 0.01) + 1)
    r0, r1 = int(y0 / gcell + 0.01), max(int(numpy.ceil(y1 / gcell - 0.01)), int(y0 / gcell + 0.01) + 1)
    demand[layer][r0:r1, c0:c1] += 1

ratio = {}
for layer in pitch:
    capacity = numpy.full((rows, columns), gcell / pitch[layer] * (1.0 - reserve[layer]))
    if layer in ("M2", "M3", "M4"):
        for x0, y0, x1, y1 in macros:
            capacity[int(y0 / gcell):int(numpy.ceil(y1 / gcell)), int(x0 / gcell):int(numpy.ceil(x1 / gcell))] = 0
    ratio[layer] = numpy.where(capacity > 0, demand[layer] / numpy.maximum(capacity, 1e-9),
                               numpy.where(demand[layer] > 0, 9.9, 0.0))

# Regions of the floorplan: channels between the banks of a pair, the banks,
# the field north of them, and the strip east of them below the notch
banks = sorted((x0, y0, x1, y1) for x0, y0, x1, y1 in macros if x1 - x0 > 30)
bank_west = min(box[0] for box in banks)
bank_east = max(box[2] for box in banks)
bank_top = max(box[3] for box in banks)
notch_x = sorted({x for x, _ in points})[1] / dbu
notch_y = sorted({y for _, y in points})[1] / dbu
columns_x = sorted({(box[0], box[2]) for box in banks})
regions = {}
for index in range(0, len(columns_x) - 1):
    gap = (columns_x[index][1], columns_x[index + 1][0])
    if gap[1] - gap[0] > 2.0:
        regions[f"channel x{gap[0]:.0f}"] = (gap[0], 0, gap[1], bank_top)
for index, (x0, x1) in enumerate(columns_x):
    regions[f"banks x{x0:.0f}"] = (x0, 0, x1, bank_top)
regions["north field"] = (0, bank_top, notch_x, height)
regions["strip above banks"] = (notch_x, bank_top, width, notch_y)
regions["east of banks"] = (bank_east, 0, width, bank_top)
print(f"gcell {gcell:.3f} um, {columns} x {rows}")
print(f"{'region':20s} " + " ".join(f"{layer:>11s}" for layer in pitch))
for name, (x0, y0, x1, y1) in regions.items():
    c0, c1 = int(x0 / gcell), max(int(numpy.ceil(x1 / gcell)), int(x0 / gcell) + 1)
    r0, r1 = int(y0 / gcell), max(int(numpy.ceil(y1 / gcell)), int(y0 / gcell) + 1)
    cells = []
    for layer in pitch:
        window = ratio[layer][r0:r1, c0:c1]
        usable = window[window < 9.9]
        cells.append(f"{usable.mean() * 100:4.0f}/{window.max() * 100:4.0f}%" if usable.size else "   -/   -")
    print(f"{name:20s} " + " ".join(f"{cell:>11s}" for cell in cells))
print("figures are mean/max demand over capacity per gcell")

# Picture: horizontal layers left, vertical right, worst layer per gcell
scale = max(1, int(round(gcell / 0.5)))
panels = []
for group in (horizontal, vertical):
    worst = numpy.max([ratio[layer] for layer in group], axis=0)
    level = numpy.clip(worst, 0, 1.2) / 1.2
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * numpy.clip(2 * level, 0, 1)).astype(numpy.uint8)
    image[..., 1] = (255 * numpy.clip(2 - 2 * level, 0, 1)).astype(numpy.uint8)
    image[worst > 1.0] = (255, 0, 255)
    for x0, y0, x1, y1 in macros:
        c0, c1 = int(x0 / gcell), min(int(numpy.ceil(x1 / gcell)), columns) - 1
        r0, r1 = int(y0 / gcell), min(int(numpy.ceil(y1 / gcell)), rows) - 1
        image[r0:r1 + 1, [c0, c1]] = 255
        image[[r0, r1], c0:c1 + 1] = 255
    panels.append(numpy.flipud(image))
gap = numpy.zeros((rows, 2, 3), dtype=numpy.uint8)
picture = numpy.concatenate([panels[0], gap, panels[1]], axis=1).repeat(scale, 0).repeat(scale, 1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + row.tobytes() for row in picture)
with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png_file}: horizontal layers left, vertical right; green empty, red full, magenta over")
