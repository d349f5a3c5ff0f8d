#!/usr/bin/env python3
# Picture of global routing demand on one layer, from scripts/guide_density.tcl
# Usage: guide_picture.py BINS PNG WIDTH TRACKS
# TRACKS: the layer's tracks in one bin, which the colour scale reaches at red

import sys

from layout_picture import Canvas, read_box_lines


def main():
    if len(sys.argv) != 5:
        print("guide_picture: FAIL, usage: guide_picture.py BINS PNG WIDTH TRACKS")
        return 2
    bins_path, png_path, width, tracks = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])
    outline, entries = read_box_lines(bins_path)
    macros = [values[:4] for kind, values in entries if kind == "macro"]
    bins = [values[:5] for kind, values in entries if kind == "bin"]
    unknown = [kind for kind, _ in entries if kind not in ("macro", "bin")]
    if unknown:
        print(f"guide_picture: FAIL, unknown line: {unknown[0]}")
        return 1
    if not outline or not bins:
        print(f"guide_picture: FAIL, no outline or no bins in {bins_path}")
        return 1
    canvas = Canvas(outline, width)
    fill = canvas.fill

    # Macros in light grey, then each bin from white (no demand) through yellow to red (all tracks)
    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (225, 225, 232))
    for x0, y0, x1, y1, demand in bins:
        share = min(1.0, demand / tracks)
        if share < 0.5:
            color = (255, 255, int(255 * (1 - 2 * share)))
        else:
            color = (255, int(255 * (2 - 2 * share)), 0)
        fill(x0, y0, x1, y1, color)
    for box in macros:
        canvas.frame(*box, (0, 0, 0))
    canvas.draw_outline((0, 0, 0))
    canvas.write(png_path)
    print(f"guide_picture: wrote {png_path} ({width} x {canvas.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
