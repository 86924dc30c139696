#!/usr/bin/env python3
"""Picture of a metal-only ECO: the spare cells that it took and the wires of its nets, over the kept cells."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_picture import FILLER, KEPT, MACRO, paint, read_components, read_sizes  # noqa: E402
from ir_maps import write_png  # noqa: E402

FREE_SPARE = (70, 110, 170)
USED_SPARE = (255, 140, 30)
LAYERS = {
    "Metal2": (80, 200, 255),
    "Metal3": (120, 255, 120),
    "Metal4": (255, 90, 200),
    "Metal5": (255, 230, 80),
    "TopMetal1": (255, 255, 255),
}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(def_file, nets, units):
    """Segments of the named nets' regular wiring, as (layer, x0, y0, x1, y1) in um."""
    segments = []
    section = False
    statement = ""
    for line in Path(def_file).read_text().splitlines():
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not section:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        name = statement.split()[1]
        if name in nets:
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                layer = part.split()[0]
                points = []
                for x, y in POINT.findall(part.split("RECT")[0]):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                for start, end in zip(points, points[1:]):
                    segments.append((layer, *start, *end))
        statement = ""
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="the ECO's list of changed nets")
    parser.add_argument("--used", required=True, help="the ECO's list of the spare cells that it took")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=60.0)
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}
    used = {line.split("\t")[0] for line in Path(args.used).read_text().splitlines()[1:] if line}
    units = next(float(line.split()[3]) for line in Path(args.def_file).read_text().splitlines()
                 if line.startswith("UNITS"))
    sizes = read_sizes(args.lef)
    cells = read_components(args.def_file)
    wires = read_wires(args.def_file, nets, units)
    if not wires:
        raise SystemExit("metal_eco_picture: none of the listed nets has wire")

    # The area: every wire of the ECO, with a margin
    xs = [x for _, x0, _, x1, _ in wires for x in (x0, x1)]
    ys = [y for _, _, y0, _, y1 in wires for y in (y0, y1)]
    area = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
    width = int((area[2] - area[0]) / args.um_per_pixel)
    height = int((area[3] - area[1]) / args.um_per_pixel)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = FILLER

    taken = []
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        dx, dy = sizes[master]
        if name in used:
            taken.append((x, y, dx, dy))
            continue
        if master.startswith("RM_") or master == "radiometer_slice":
            colour = MACRO
        elif name.startswith("spare_"):
            colour = FREE_SPARE
        else:
            colour = KEPT
        paint(image, x, y, dx, dy, colour, area, args.um_per_pixel, outline=True)
    for x, y, dx, dy in taken:
        paint(image, x, y, dx, dy, USED_SPARE, area, args.um_per_pixel, outline=False)

    for layer, x0, y0, x1, y1 in wires:
        colour = LAYERS.get(layer, (255, 0, 0))
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) / args.um_per_pixel) + 1
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            column = int((x - area[0]) / args.um_per_pixel)
            row = int((y - area[1]) / args.um_per_pixel)
            image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = colour

    pixels = [tuple(pixel) for row in image[::-1] for pixel in row]
    write_png(Path(args.out), pixels, width, height)
    print(f"metal_eco_picture: {len(taken)} spare cells taken, {len(wires)} wire segments of {len(nets)} nets; "
          f"{args.out} shows ({area[0]:.0f}, {area[1]:.0f}) to ({area[2]:.0f}, {area[3]:.0f}) um")


if __name__ == "__main__":
    sys.exit(main())
