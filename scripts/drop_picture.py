#!/usr/bin/env python3
# Static drop picture

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import read_box_lines, write_png  # noqa: E402

OUTLINE = (0, 0, 0)
MACRO = (110, 110, 120)
EMPTY = (235, 235, 235)
GAP = 12


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw static drop maps of the node, one panel each, top to bottom.")
    parser.add_argument("--boxes", required=True, help="outline and macro boxes from scripts/layout_boxes.tcl")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the files are of the ground net, whose rise is drawn")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale, in mV")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this window of the die, in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("maps", nargs="+", help="voltage files of analyze_power_grid, one panel each")
    return parser.parse_args()


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(1.0, max(0.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 200, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_boxes(path):
    outline, entries = read_box_lines(path)
    return outline, [tuple(values[:4]) for kind, values in entries if kind == "macro"]


def read_map(path, supply, ground):
    # Drop of every supply terminal, in mV; a ground file reads its rise
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), 1000.0 * drop))
    return points


def main():
    arguments = parse_arguments()
    outline, macros = read_boxes(arguments.boxes)
    if not outline:
        print(f"drop_picture: FAIL, no outline in {arguments.boxes}")
        return 1
    die = (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline), max(y for _, y in outline))
    x_min, y_min, x_max, y_max = arguments.window if arguments.window else die
    width = arguments.width
    scale = (width - 1) / (x_max - x_min)
    panel = int((y_max - y_min) * scale) + 1
    bar = 16
    height = len(arguments.maps) * (panel + GAP) + bar
    pixels = bytearray([255]) * (width * height * 3)

    def fill(top_offset, x0, y0, x1, y1, rgb):
        x0, y0, x1, y1 = max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)
        if x0 > x1 or y0 > y1:
            return
        left = max(0, int((x0 - x_min) * scale))
        right = min(width - 1, max(left, int((x1 - x_min) * scale)))
        top = top_offset + max(0, int((y_max - y1) * scale))
        bottom = top_offset + min(panel - 1, max(top - top_offset, int((y_max - y0) * scale)))
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(rgb) * (right - left + 1)

    # Draw each panel: the worst drop in every 2 x 2 pixel cell, then macros and the outline
    for index, path in enumerate(arguments.maps):
        if not os.path.isfile(path):
            print(f"drop_picture: FAIL, cannot read {path}")
            return 1
        points = read_map(path, arguments.supply, arguments.ground)
        top_offset = index * (panel + GAP)
        notch = [(x, y) for x, y in outline if die[0] < x < die[2] and die[1] < y < die[3]]
        fill(top_offset, x_min, y_min, x_max, y_max, EMPTY)
        if notch:
            fill(top_offset, notch[0][0], notch[0][1], x_max, y_max, (255, 255, 255))
        points = [point for point in points if x_min <= point[0] <= x_max and y_min <= point[1] <= y_max]
        worst = {}
        for x, y, drop in points:
            cell = (int((x - x_min) * scale / 2), int((y_max - y) * scale / 2))
            worst[cell] = max(worst.get(cell, 0.0), drop)
        for (column, row), drop in worst.items():
            x0 = x_min + 2 * column / scale
            y1 = y_max - 2 * row / scale
            fill(top_offset, x0, y1 - 2 / scale, x0 + 1.5 / scale, y1 - 0.5 / scale, colour(drop / arguments.scale_mv))
        for x0, y0, x1, y1 in macros:
            for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
                fill(top_offset, *edge, MACRO)
        for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
            fill(top_offset, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), OUTLINE)
        if not points:
            print(f"drop_picture: FAIL, no terminal of {path} lies in the window")
            return 1
        worst_point = max(points, key=lambda point: point[2])
        print(f"drop_picture: panel {index + 1} from {path}: {len(points)} terminals in the window, worst {worst_point[2]:.2f} mV"
              f" ({100 * worst_point[2] / 1000 / arguments.supply:.2f}%) at ({worst_point[0]:.3f}, {worst_point[1]:.3f})")

    # Draw the colour bar, 0 mV at the left and the scale's top at the right
    for column in range(width):
        rgb = colour(column / (width - 1))
        for y in range(height - bar + 4, height):
            start = (y * width + column) * 3
            pixels[start:start + 3] = bytes(rgb)

    write_png(arguments.out, width, height, pixels)
    print(f"drop_picture: wrote {arguments.out} ({width} x {height}), colour scale 0 to {arguments.scale_mv} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
