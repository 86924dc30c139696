#!/usr/bin/env python3
"""Picture of a layout's TopMetal1 and TopMetal2 supply grid with its taps, from the DEF.

TopMetal2 is drawn in full colour and TopMetal1 in a pale shade of its net's
colour beneath it: VDD red, VDD_SW orange, VSS blue. Every supply pin (a tap) is a black square with a white centre,
drawn larger than the pin so that it shows at this scale.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import write_png  # noqa: E402

COLOURS = {"VDD": (215, 40, 40), "VDD_SW": (240, 150, 20), "VSS": (40, 90, 215)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    if not die:
        raise SystemExit(f"grid_picture: {args.def_file} has no DIEAREA")
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die[1])]
    width_um = max(x for x, _ in corners)
    height_um = max(y for _, y in corners)
    scale = args.um_per_pixel
    columns, rows = int(width_um / scale) + 1, int(height_um / scale) + 1
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, rgb):
        c0, c1 = int(min(x0, x1) / scale), int(max(x0, x1) / scale) + 1
        r0, r1 = rows - int(max(y0, y1) / scale) - 1, rows - int(min(y0, y1) / scale)
        image[max(0, r0):max(0, r1), max(0, c0):max(0, c1)] = rgb

    # Die outline, with the notch if it has one
    if len(corners) > 2:
        image[:, :] = (230, 230, 230)
        xs = sorted({x for x, _ in corners})
        ys = sorted({y for _, y in corners})
        for left, right in zip(xs, xs[1:]):
            for bottom, top in zip(ys, ys[1:]):
                if point_inside((left + right) / 2, (bottom + top) / 2, corners):
                    fill(left, bottom, right, top, (255, 255, 255))

    # Supply shapes by net and layer
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise SystemExit(f"grid_picture: {args.def_file} has no SPECIALNETS")
    drawn = 0
    for layer, shade in (("TopMetal1", 0.55), ("TopMetal2", 0.0)):
        for net in re.finditer(r"\n\s*- (\S+) (.*?);\s*(?=\n|$)", section[1], re.S):
            if net[1] not in COLOURS:
                continue
            rgb = tuple(round(value + (255 - value) * shade) for value in COLOURS[net[1]])
            for wire in re.finditer(rf"(?:ROUTED|NEW) {layer} (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                    net[2]):
                half = int(wire[1]) / units / 2
                x, y = int(wire[2]) / units, int(wire[3]) / units
                x1 = x if wire[4] == "*" else int(wire[4]) / units
                y1 = y if wire[5] == "*" else int(wire[5]) / units
                if y1 == y:
                    fill(min(x, x1), y - half, max(x, x1), y + half, rgb)
                else:
                    fill(x - half, min(y, y1), x + half, max(y, y1), rgb)
                drawn += 1
    if not drawn:
        raise SystemExit(f"grid_picture: no TopMetal1 or TopMetal2 supply wire in {args.def_file}")

    # Taps
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    taps = 0
    for pin in re.finditer(r"- \S+ \+ NET (\S+)(.*?);", section[1], re.S):
        if pin[1] not in COLOURS:
            continue
        for box in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                               pin[2], re.S):
            x0, y0, x1, y1, px, py = (int(value) / units for value in box.groups()[1:])
            cx, cy = px + (x0 + x1) / 2, py + (y0 + y1) / 2
            marker = max(12 * scale, (x1 - x0) / 2, (y1 - y0) / 2)
            fill(cx - marker, cy - marker, cx + marker, cy + marker, (0, 0, 0))
            fill(cx - marker / 3, cy - marker / 3, cx + marker / 3, cy + marker / 3, COLOURS[pin[1]])
            taps += 1

    write_png(Path(args.png), [tuple(pixel) for pixel in image.reshape(-1, 3)], columns, rows)
    print(f"grid_picture: {drawn} supply wires and {taps} taps, {columns} x {rows} pixels, {args.png}")
    return 0


def point_inside(x, y, corners):
    inside = False
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


if __name__ == "__main__":
    sys.exit(main())
