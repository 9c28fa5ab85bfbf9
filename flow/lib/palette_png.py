#!/usr/bin/env python3
"""Palette PNG"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"palette_png: {path} is not a PNG")
    position = 8
    header = None
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"palette_png: {path} is not plain 8-bit RGB or RGBA")
    channels = 4 if color == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    raw = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = line.copy()
            for index in range(channels, stride):
                current[index] = (current[index] + current[index - channels]) & 255
        elif kind == 2:
            current = (line + previous) & 255
        elif kind == 3:
            current = line.copy()
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                current[index] = (current[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            current = line.copy()
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                current[index] = (current[index] + predictor) & 255
        else:
            sys.exit(f"palette_png: filter {kind} in {path}")
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


# Keep a placed layout small enough to commit beside the documents
def write_palette_png(path, image, levels):
    # Quantize each channel to a few levels, which keeps the palette under 256 entries
    step = 255 / (levels - 1)
    quantized = numpy.rint(numpy.rint(image / step) * step).astype(numpy.uint8)
    flat = quantized.reshape(-1, 3)
    colors, index = numpy.unique(flat, axis=0, return_inverse=True)
    height, width = image.shape[:2]
    rows = index.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colors.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    return len(colors)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: palette_png.py IN.png OUT.png")
    image = read_png(sys.argv[1])
    count = write_palette_png(sys.argv[2], image, 6)
    print(f"palette_png: {sys.argv[2]} with {count} colors")


if __name__ == "__main__":
    main()
