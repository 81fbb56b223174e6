#!/usr/bin/env python3
"""Rewrites an RGB(A) PNG with a small palette, so that a layout picture stays under a few hundred KB."""

import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6):
                raise ValueError("only 8-bit RGB and RGBA pictures are read")
        elif kind == b"IDAT":
            compressed += body
    step = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for x in range(stride):
            left = line[x - step] if x >= step else 0
            up = previous[x]
            corner = previous[x - step] if x >= step else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + nearest[2]) & 255
        rows.append(line)
        previous = line
    return width, height, step, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source, target, comment = sys.argv[1], sys.argv[2], sys.argv[3]
    width, height, step, rows = read_png(source)

    # Colours are cut to three bits a channel, which leaves a few dozen.
    palette = {}
    pixels = bytearray()
    for line in rows:
        pixels.append(0)
        for x in range(width):
            colour = tuple(value >> 5 << 5 for value in line[x * step:x * step + 3])
            if colour not in palette:
                if len(palette) == 256:
                    colour = min(palette, key=lambda known: sum(abs(a - b) for a, b in zip(known, colour)))
                else:
                    palette[colour] = len(palette)
            pixels.append(palette[colour])

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    entries = b"".join(bytes(colour) for colour in sorted(palette, key=palette.get))
    with open(target, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        stream.write(chunk(b"PLTE", entries))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        stream.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
