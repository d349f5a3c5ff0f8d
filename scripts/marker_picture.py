#!/usr/bin/env python3
# Picture of the detailed router's markers, from one of its DRC reports
# Usage: marker_picture.py BOXES REPORT PNG WIDTH BIN SCALE
# BOXES: the outline and macros written by scripts/guide_density.tcl
# REPORT: detailed_route's -output_drc report (or one of its iteration reports)
# BIN: the bin in um; SCALE: the markers in one bin that the colour scale reaches at red
# Also prints the markers by layer in the row channel and elsewhere.

import re
import sys
from collections import Counter

from layout_picture import Canvas, read_box_lines

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_boxes(path):
    outline, entries = read_box_lines(path)
    unknown = [kind for kind, _ in entries if kind not in ("macro", "bin")]
    if unknown:
        raise ValueError(f"unknown line: {unknown[0]}")
    return outline, [values[:4] for kind, values in entries if kind == "macro"]


def read_markers(path):
    """Markers as (x, y, layer, type); every line must be one the router writes"""
    markers, kind = [], None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("comment:"):
                continue
            else:
                match = BBOX.search(text)
                if not match or kind is None:
                    raise ValueError(f"unparsed line: {text}")
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2, match.group(5), kind))
                kind = None
    return markers


def main():
    if len(sys.argv) != 7:
        print("marker_picture: FAIL, usage: marker_picture.py BOXES REPORT PNG WIDTH BIN SCALE")
        return 2
    boxes_path, report_path, png_path = sys.argv[1:4]
    width, bin_um, scale = int(sys.argv[4]), float(sys.argv[5]), float(sys.argv[6])
    try:
        outline, macros = read_boxes(boxes_path)
        markers = read_markers(report_path)
    except (OSError, ValueError) as error:
        print(f"marker_picture: FAIL, {error}")
        return 1
    if not outline:
        print(f"marker_picture: FAIL, no outline in {boxes_path}")
        return 1
    if not markers:
        print(f"marker_picture: FAIL, no markers in {report_path}")
        return 1

    # The row channel: the band between the two rows of the most frequent macro (the tiles)
    heights = Counter(round(box[3] - box[1], 3) for box in macros)
    tiles = [box for box in macros if heights and round(box[3] - box[1], 3) == heights.most_common(1)[0][0]]
    tops = sorted({round(box[3], 3) for box in tiles})
    bottoms = sorted({round(box[1], 3) for box in tiles})
    channel = None
    for top in tops:
        above = [bottom for bottom in bottoms if bottom > top]
        if above and min(above) - top < 20:
            channel = (top, min(above))
            break
    bins = Counter()
    layers = Counter()
    for x, y, layer, _ in markers:
        bins[(int(x // bin_um), int(y // bin_um))] += 1
        place = "row channel" if channel and channel[0] <= y <= channel[1] else "elsewhere"
        layers[(place, layer)] += 1

    canvas = Canvas(outline, width)
    for x0, y0, x1, y1 in macros:
        canvas.fill(x0, y0, x1, y1, (225, 225, 232))
    for (bx, by), count in bins.items():
        share = min(1.0, count / scale)
        if share < 0.5:
            color = (255, 255, int(255 * (1 - 2 * share)))
        else:
            color = (255, int(255 * (2 - 2 * share)), 0)
        canvas.fill(bx * bin_um, by * bin_um, (bx + 1) * bin_um, (by + 1) * bin_um, color)
    for box in macros:
        canvas.frame(*box, (0, 0, 0))
    canvas.draw_outline((0, 0, 0))
    canvas.write(png_path)
    inside = sum(count for (place, _), count in layers.items() if place == "row channel")
    print(f"marker_picture: {len(markers)} markers, {inside} in the row channel "
          f"{channel[0] if channel else '-'} to {channel[1] if channel else '-'} um")
    for (place, layer), count in sorted(layers.items(), key=lambda item: -item[1])[:12]:
        print(f"marker_picture: {place} {layer} {count}")
    print(f"marker_picture: wrote {png_path} ({width} x {canvas.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
