#!/usr/bin/env python3
"""Picture of the clk tree from the segments that clock_tree.tcl writes (TREE_SEGMENTS)."""
import struct
import sys
import zlib

WIDTH = 1600


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def level_colour(level, deepest):
    # Root levels dark blue, through green, to the leaves in orange
    share = level / max(deepest, 1)
    stops = [(0.0, (20, 40, 160)), (0.5, (30, 150, 60)), (1.0, (230, 120, 20))]
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if share <= right:
            mix = (share - left) / (right - left)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low, high))
    return stops[-1][1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_tree_png.py SEGMENTS PNG")
    die = None
    macros = []
    segments = []
    with open(sys.argv[1]) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            else:
                segments.append((int(fields[0]), *[float(value) for value in fields[2:6]]))
    if die is None or not segments:
        sys.exit("CLOCK TREE PICTURE FAILED: no die or no segments in " + sys.argv[1])

    scale = (WIDTH - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (WIDTH * height * 3)

    def point(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    def plot(px, py, colour):
        if 0 <= px < WIDTH and 0 <= py < height:
            index = (py * WIDTH + px) * 3
            pixels[index:index + 3] = bytes(colour)

    def line(x0, y0, x1, y1, colour):
        # Manhattan, as the wire runs: across first, then up
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        for px in range(min(px0, px1), max(px0, px1) + 1):
            plot(px, py0, colour)
        for py in range(min(py0, py1), max(py0, py1) + 1):
            plot(px1, py, colour)

    for x0, y0, x1, y1 in macros:
        (px0, py1), (px1, py0) = point(x0, y0), point(x1, y1)
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                plot(px, py, (215, 215, 215))
    deepest = max(segment[0] for segment in segments)
    for level, x0, y0, x1, y1 in sorted(segments, key=lambda segment: -segment[0]):
        line(x0, y0, x1, y1, level_colour(level, deepest))
    write_png(sys.argv[2], WIDTH, height, pixels)
    print(f"clock tree picture: {sys.argv[2]}, {len(segments)} segments, {deepest + 1} levels")


if __name__ == "__main__":
    main()
