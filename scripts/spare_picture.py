#!/usr/bin/env python3
"""Picture of the superlayer's spare cells, drawn from a routed DEF.

Draws the partition's outline, its SRAMs and hole, every logic cell in grey, the fitter's
cells (u_fit_path) in a light tint, each spare cluster's bounding box, the spares that the DEF
leaves unused in blue, those whose outputs drive a net in red, and the tie cells in black.
Writes an RGB PNG at the given pixels per micron.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the sizes")
arguments = parser.parse_args()

# Cell sizes from the LEFs
sizes = {}
for path in arguments.lef:
    name = None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            name = fields[1]
        elif name and len(fields) >= 4 and fields[0] == "SIZE":
            sizes[name] = (float(fields[1]), float(fields[3]))
if not sizes:
    sys.exit("spare picture: no cell sizes in the LEFs")

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
holes = [[int(value) / units for value in match]
         for match in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        sys.exit(f"spare picture: no size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name, master, int(x) / units, int(y) / units, width, height))

# Spares whose output pin is on a net
nets = text[text.index("\nNETS"):text.index("END NETS")]
spares = {name for name, master, *_ in cells if name.startswith("spare_") and not master.startswith("TIE")}
used = set()
for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets):
    if instance in spares and pin in ("Y", "CON", "SN"):
        used.add(instance)

scale = arguments.scale
width_px = int(round((die[2] - die[0]) * scale))
height_px = int(round((die[3] - die[1]) * scale))
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)


def fill(x1, y1, x2, y2, color):
    c1 = max(0, int((x1 - die[0]) * scale))
    c2 = min(width_px, max(c1 + 1, int(round((x2 - die[0]) * scale))))
    r1 = max(0, int((die[3] - y2) * scale))
    r2 = min(height_px, max(r1 + 1, int(round((die[3] - y1) * scale))))
    image[r1:r2, c1:c2] = color


def frame(x1, y1, x2, y2, color, thickness=1.0):
    line = thickness / scale
    fill(x1, y1, x2, y1 + line, color)
    fill(x1, y2 - line, x2, y2, color)
    fill(x1, y1, x1 + line, y2, color)
    fill(x2 - line, y1, x2, y2, color)


clusters = {}
for name, master, x, y, width, height in cells:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master.startswith("fakeram"):
        fill(x, y, x + width, y + height, (150, 150, 170))
        continue
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        box = clusters.setdefault(cluster, [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
        continue
    color = (245, 220, 190) if name.startswith("u_fit_path") else (215, 215, 215)
    fill(x, y, x + width, y + height, color)
for hole in holes:
    fill(*hole, (255, 255, 255))
    frame(*hole, (200, 0, 200), 2)
for name, master, x, y, width, height in cells:
    if not name.startswith("spare_"):
        continue
    if master.startswith("TIE"):
        color = (0, 0, 0)
    elif name in used:
        color = (220, 0, 0)
    else:
        color = (0, 70, 230)
    fill(x, y, x + width, y + height, color)
for cluster, box in sorted(clusters.items()):
    margin = 0.5
    frame(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin, (0, 140, 0), 2)
frame(*die, (0, 0, 0), 2)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


with open(arguments.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"spare picture: {len(spares)} spares, {len(used)} in use, {len(clusters)} clusters, "
      f"{width_px} x {height_px} pixels, wrote {arguments.png}")
