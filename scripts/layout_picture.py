#!/usr/bin/env python3
# Layout picture from placement boxes

import struct
import sys
import zlib

COLORS = {
    "macro": (150, 150, 170),
    "flop": (40, 90, 200),
    "gate": (230, 40, 40),
    "buffer": (60, 170, 60),
    "logic": (240, 170, 40),
    "clock": (200, 0, 200),
    "outline": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


class Canvas:
    """A picture of the outline's bounding box, drawn in microns"""

    def __init__(self, outline, width):
        self.outline = outline
        self.x_min = min(x for x, _ in outline)
        self.y_max = max(y for _, y in outline)
        x_max = max(x for x, _ in outline)
        y_min = min(y for _, y in outline)
        self.width = width
        self.scale = (width - 1) / (x_max - self.x_min)
        self.height = int((self.y_max - y_min) * self.scale) + 1
        self.pixels = bytearray([255]) * (width * self.height * 3)

    def fill(self, x0, y0, x1, y1, color):
        left = max(0, int((x0 - self.x_min) * self.scale))
        right = min(self.width - 1, max(left, int((x1 - self.x_min) * self.scale)))
        top = max(0, int((self.y_max - y1) * self.scale))
        bottom = min(self.height - 1, max(top, int((self.y_max - y0) * self.scale)))
        for y in range(top, bottom + 1):
            start = (y * self.width + left) * 3
            self.pixels[start:start + (right - left + 1) * 3] = bytes(color) * (right - left + 1)

    def frame(self, x0, y0, x1, y1, color):
        self.fill(x0, y0, x1, y0, color)
        self.fill(x0, y1, x1, y1, color)
        self.fill(x0, y0, x0, y1, color)
        self.fill(x1, y0, x1, y1, color)

    def draw_outline(self, color):
        points = self.outline
        for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
            self.fill(min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), color)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def read_box_lines(path):
    """The outline, and every other line as (keyword, numbers), of a boxes file"""
    outline, entries = None, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            values = [float(v) for v in fields[1:]]
            if fields[0] == "outline":
                outline = list(zip(values[0::2], values[1::2]))
            else:
                entries.append((fields[0], values))
    return outline, entries


def main():
    if len(sys.argv) != 4:
        print("layout_picture: FAIL, usage: layout_picture.py BOXES PNG WIDTH")
        return 2
    boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the outline and the boxes
    outline, entries = read_box_lines(boxes_path)
    boxes = [(kind, *values[:4]) for kind, values in entries]
    if not outline or not boxes:
        print(f"layout_picture: FAIL, no outline or no cells in {boxes_path}")
        return 1

    canvas = Canvas(outline, width)
    fill = canvas.fill

    # Draw macros first, cells and held clock wiring over them, then the outline
    for kind in ["macro", "logic", "buffer", "flop", "gate", "clock"]:
        for box in boxes:
            if box[0] == kind:
                fill(*box[1:], COLORS[kind])
                if kind == "macro":
                    canvas.frame(*box[1:], COLORS["outline"])
    canvas.draw_outline(COLORS["outline"])
    canvas.write(png_path)
    print(f"layout_picture: wrote {png_path} ({width} x {canvas.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
