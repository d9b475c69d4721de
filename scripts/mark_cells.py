#!/usr/bin/env python3
# ==============================================================================
# mark_cells.py: layout picture with chosen cells marked
# ==============================================================================
"""Draws a square around each placed cell whose name matches a pattern on a
picture of the whole die, as layout_picture.tcl writes it (the die and a
margin of a twentieth of its size on each side)."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit("mark_cells: FAIL %s is no PNG" % path)
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit("mark_cells: FAIL %s is not 8-bit RGB or RGBA without interlace" % path)
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    picture = numpy.zeros((height, stride), dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        above = picture[y - 1] if y else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + above) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                upper_left = above[x - channels] if x >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + above[x]) // 2
                else:
                    estimate = left + above[x] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[x]), abs(estimate - upper_left))
                    value = (left, above[x], upper_left)[distances.index(min(distances))]
                current[x] = (line[x] + value) & 255
        picture[y] = current
    return picture.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_png(path, picture):
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[y].tobytes() for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("def_file")
    parser.add_argument("pattern")
    parser.add_argument("output")
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA([^;]*);", text).group(1))
    xs = [int(x) / units for x, y in corners]
    ys = [int(y) / units for x, y in corners]
    die = [min(xs), min(ys), max(xs), max(ys)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for name, x, y in re.findall(r"\n\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if fnmatch.fnmatchcase(name, arguments.pattern):
            places.append((int(x) / units, int(y) / units))
    if not places:
        raise SystemExit("mark_cells: FAIL no placed cell matches %s" % arguments.pattern)

    picture = read_png(arguments.picture)
    height, width, _ = picture.shape
    margin_x = (die[2] - die[0]) / 20
    margin_y = (die[3] - die[1]) / 20
    expected = (round((die[2] - die[0] + 2 * margin_x) / arguments.resolution),
                round((die[3] - die[1] + 2 * margin_y) / arguments.resolution))
    if abs(expected[0] - width) > 2 or abs(expected[1] - height) > 2:
        raise SystemExit("mark_cells: FAIL picture is %dx%d pixels, the die with its margin %dx%d"
                         % (width, height, expected[0], expected[1]))
    for x, y in places:
        column = int((x - die[0] + margin_x) / arguments.resolution)
        row = int((die[3] + margin_y - y) / arguments.resolution)
        top, bottom = max(row - 3, 0), min(row + 3, height - 1)
        left, right = max(column - 3, 0), min(column + 3, width - 1)
        picture[top:bottom + 1, left:right + 1] = (255, 255, 255)
        picture[top + 1:bottom, left + 1:right] = (0, 0, 0)
    write_png(arguments.output, picture)
    print("mark_cells: PASS %d cells matching %s marked in %s" % (len(places), arguments.pattern, arguments.output))


if __name__ == "__main__":
    sys.exit(main())
