#!/usr/bin/env python3
"""Rewrites an 8-bit RGB or RGBA PNG with a palette of its 256 most frequent colours.

usage: png_palette.py IN.png OUT.png

Every other colour takes the nearest palette entry. Layout pictures hold few colours beyond their layers' own,
so the result looks the same at about a third of the size.
"""
import struct
import sys
import zlib

import numpy as np


def chunks(data):
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        yield kind, data[offset + 8:offset + 8 + length]
        offset += 12 + length


def read_png(name):
    data = open(name, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_palette: {name} is not a PNG")
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"png_palette: {name} is not 8-bit RGB or RGBA without interlace")
    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8).reshape(height, 1 + width * channels)
    pixels = np.zeros((height, width * channels), dtype=np.int32)
    previous = np.zeros(width * channels, dtype=np.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros_like(line)
            for index in range(len(line)):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                else:
                    sys.exit(f"png_palette: row {row} has filter {kind}")
                current[index] = (line[index] + predictor) & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_png(name, indices, palette):
    height, width = indices.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices.astype(np.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


source, target = sys.argv[1:3]
rgb = read_png(source)
flat = rgb.reshape(-1, 3)
colours, inverse, counts = np.unique(flat, axis=0, return_inverse=True, return_counts=True)
palette = colours[np.argsort(-counts)[:256]].astype(np.int32)
nearest = np.argmin(((colours[:, None, :].astype(np.int32) - palette[None, :, :]) ** 2).sum(axis=2), axis=1)
write_png(target, nearest[inverse.reshape(-1)].reshape(rgb.shape[:2]), palette)
