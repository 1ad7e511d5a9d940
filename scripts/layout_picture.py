#!/usr/bin/env python3
"""Picture of a placed or routed DEF: cells coloured by unit, macros hatched,
spare cells white, and the spares that a change uses (a list of their names,
one a line, as make eco writes it) magenta.

    python3 scripts/layout_picture.py build/flow/6_final.def runs/layout.png [spares_used.txt]
"""
import re
import struct
import sys
import zlib

SCALE = 3  # pixels per um
MACROS = {"fakeram7_256x256": (33.25, 84.0), "fakeram_32x46": (6.08, 11.2), "fakeram7_2048x39": (20.33, 166.6)}
UNITS = [
    (r"^u_(rx|reorder)", (230, 60, 60)),
    (r"^u_(release|egress)", (250, 160, 40)),
    (r"^u_tx", (60, 120, 240)),
    (r"^u_(ingress|sprayer|config)", (80, 200, 240)),
    (r"^u_passthrough", (60, 200, 80)),
    (r".", (90, 90, 90)),
]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")

def_file, out = sys.argv[1:3]
used = set()
if len(sys.argv) > 3:
    used = {line.split()[0] for line in open(sys.argv[3]) if line.strip()}
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int((die[2] - die[0]) * SCALE) + 1
height = int((die[3] - die[1]) * SCALE) + 1
image = [[(0, 0, 0)] * width for _ in range(height)]

# Cells by unit, macros and spares afterwards
macros = []
spares = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for line in components.splitlines():
    match = COMPONENT.match(line)
    if not match:
        continue
    name, master = match.group(1), match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if master in MACROS:
        macros.append((x, y, master))
        continue
    if master.startswith(("TAP", "FILL", "DECAP")):
        continue
    if name.startswith("spare_"):
        spares.append((x, y, name in used))
        continue
    colour = next(colour for pattern, colour in UNITS if re.search(pattern, name))
    column, row = int(x * SCALE), height - 1 - int(y * SCALE)
    if 0 <= column < width and 0 <= row < height:
        if colour != UNITS[-1][1] or image[row][column] == (0, 0, 0):
            image[row][column] = colour

for x, y, master in macros:
    size_x, size_y = MACROS[master]
    for row in range(height - 1 - int((y + size_y) * SCALE), height - 1 - int(y * SCALE)):
        for column in range(int(x * SCALE), int((x + size_x) * SCALE)):
            image[row][column] = (200, 200, 200) if (row + column) % 5 == 0 else (40, 40, 40)

# Spares as small squares, the used ones larger, over everything else
for x, y, in_use in sorted(spares, key=lambda spare: spare[2]):
    size = 2 if in_use else 1
    colour = (255, 0, 255) if in_use else (255, 255, 255)
    column, row = int(x * SCALE), height - 1 - int(y * SCALE)
    for delta_row in range(-size, size + 1):
        for delta_column in range(-size, size + 1):
            if 0 <= row + delta_row < height and 0 <= column + delta_column < width:
                image[row + delta_row][column + delta_column] = colour

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
