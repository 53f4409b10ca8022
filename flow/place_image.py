"""Draws the placed layout from the rectangles that place_reports.tcl writes."""

import struct
import sys
import zlib

COLOURS = {
    "macro": (150, 150, 150),
    "flop": (40, 90, 200),
    "clock_gate": (200, 40, 200),
    "buffer": (240, 140, 20),
    "logic": (40, 160, 70),
    "tap": (210, 210, 210),
    "blockage": (250, 230, 120),
    "pin": (220, 20, 20),
}
WIDTH = 800


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main(rectangles, path):
    shapes = []
    with open(rectangles) as source:
        for line in source:
            kind, *box = line.split()
            shapes.append((kind, *map(float, box)))
    die = next(shape for shape in shapes if shape[0] == "die")
    scale = WIDTH / (die[3] - die[1])
    height = int(round((die[4] - die[2]) * scale))
    base = [(255, 255, 255)] * (WIDTH * height)
    cover = [0.0] * (WIDTH * height)
    colour = [(0.0, 0.0, 0.0)] * (WIDTH * height)
    overlay = {}

    # Blockages and macros opaque, cells blended by the share of each pixel they cover
    for kind in ["blockage", "macro", "tap", "logic", "buffer", "flop", "clock_gate", "pin"]:
        rgb = COLOURS[kind]
        for shape in shapes:
            if shape[0] != kind:
                continue
            x0, x1 = [(value - die[1]) * scale for value in (shape[1], shape[3])]
            y0, y1 = [(value - die[2]) * scale for value in (shape[2], shape[4])]
            if kind == "pin":
                x0, y0, x1, y1 = x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5
            for py in range(max(0, int(y0)), min(height, int(y1) + 1)):
                overlap_y = min(y1, py + 1) - max(y0, py)
                for px in range(max(0, int(x0)), min(WIDTH, int(x1) + 1)):
                    overlap = (min(x1, px + 1) - max(x0, px)) * overlap_y
                    if overlap <= 0:
                        continue
                    index = (height - 1 - py) * WIDTH + px
                    if kind in ("blockage", "macro"):
                        base[index] = rgb
                    elif kind == "pin":
                        overlay[index] = rgb
                    else:
                        cover[index] += overlap
                        colour[index] = tuple(c + overlap * v for c, v in zip(colour[index], rgb))
    pixels = []
    for index in range(WIDTH * height):
        if index in overlay:
            pixels.extend(overlay[index])
            continue
        total = cover[index]
        share = min(total, 1.0)
        mean = [c / total for c in colour[index]] if total > 0 else [0, 0, 0]
        pixels.extend(int(b * (1 - share) + m * share) for b, m in zip(base[index], mean))
    write_png(path, WIDTH, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
