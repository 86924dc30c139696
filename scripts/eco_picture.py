#!/usr/bin/env python3
"""Picture of the cells that an ECO added to a routed layout, over the cells it kept."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import write_png  # noqa: E402

# Colours: kept cells, fillers and empty rows, and the ECO's own kinds
KEPT = (96, 96, 110)
FILLER = (28, 28, 36)
MACRO = (60, 90, 60)
KINDS = [
    ("flops", re.compile(r"sg13g2_sdf"), (255, 80, 60)),
    ("clock leaves", re.compile(r"^clkbuf_eco_"), (80, 170, 255)),
    ("diodes", re.compile(r"sg13g2_antennanp"), (255, 255, 255)),
    ("buffers", re.compile(r"sg13g2_(buf|dlygate)"), (255, 210, 60)),
    ("gates", re.compile(r"."), (255, 140, 30)),
]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    units = 1000.0
    cells = []
    section = False
    statement = ""
    for line in Path(def_file).read_text().splitlines():
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
                statement = ""
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--start-cells", required=True, help="the ECO's list of the start database's cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = {line.split("\t")[0] for line in Path(args.start_cells).read_text().splitlines() if line}
    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) / args.um_per_pixel)
    height = int((y1 - y0) / args.um_per_pixel)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = FILLER

    counts = {kind: 0 for kind, _, _ in KINDS}
    missing = set()
    added = []
    for name, master, x, y, orient in read_components(args.def_file):
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("sg13g2_fill"):
            continue
        dx, dy = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            dx, dy = dy, dx
        if name in start:
            colour = MACRO if master.startswith("RM_") or master == "radiometer_slice" else KEPT
        else:
            for kind, pattern, colour in KINDS:
                if pattern.search(name if kind == "clock leaves" else master):
                    counts[kind] += 1
                    break
            added.append((x, y, dx, dy, colour))
            continue
        paint(image, x, y, dx, dy, colour, args.area, args.um_per_pixel, outline=True)
    for x, y, dx, dy, colour in added:
        paint(image, x, y, dx, dy, colour, args.area, args.um_per_pixel, outline=False)
    if missing:
        raise SystemExit(f"eco_picture: no LEF size for {sorted(missing)[:5]}")

    pixels = [tuple(pixel) for row in image[::-1] for pixel in row]
    write_png(Path(args.out), pixels, width, height)
    print("eco_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) +
          f" added over the whole die; {args.out} shows ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um")


def paint(image, x, y, dx, dy, colour, area, scale, outline):
    x0, y0 = area[0], area[1]
    left = int((x - x0) / scale)
    bottom = int((y - y0) / scale)
    right = max(left + 1, int((x + dx - x0) / scale))
    top = max(bottom + 1, int((y + dy - y0) / scale))
    height, width = image.shape[:2]
    left, right = max(0, left), min(width, right)
    bottom, top = max(0, bottom), min(height, top)
    if left >= right or bottom >= top:
        return
    image[bottom:top, left:right] = colour
    if outline and right - left > 2 and top - bottom > 2:
        image[bottom, left:right] = FILLER
        image[bottom:top, left] = FILLER


if __name__ == "__main__":
    main()
