#!/usr/bin/env python3
"""TM2.bR on a layout: TopMetal2 lines wider than 5 um keep 5 um to their neighbours over parallel runs above 50 um.

It also gives the layer's coverage of the die, which the kit bounds to 25 to
70% over a whole chip (TM2.c, TM2.d), so that the block leaves the chip room
on either side.
"""

import argparse
import re
import sys

# Default width of TopMetal2 in the technology LEF, for wires of regular nets
REGULAR_WIDTH_UM = 2.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def sections(text):
    """Statements of the DEF, one string each, without comments."""
    text = re.sub(r"#[^\n]*", " ", text)
    return [statement.strip() for statement in text.split(";")]


def read_shapes(path, layer):
    """Rectangles (x0, y0, x1, y1, owner) in um on the layer: special and regular wires and pins.
    Vias are left out, since their pads are far shorter than the 50 um run of the rule."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    shapes = []

    # Pins
    pins = re.search(r"\bPINS\s+\d+\s*;(.*?)END\s+PINS", text, re.S)
    if pins:
        for pin in re.split(r"\n\s*-\s+", pins.group(1)):
            name = pin.split()[0] if pin.split() else ""
            for port in re.split(r"\+\s*PORT", pin):
                found = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not found or not placed or found.group(1) != layer:
                    continue
                turn = ORIENTATIONS[placed.group(3)]
                corners = [turn(int(found.group(2)), int(found.group(3))), turn(int(found.group(4)), int(found.group(5)))]
                x = [int(placed.group(1)) + corner[0] for corner in corners]
                y = [int(placed.group(2)) + corner[1] for corner in corners]
                shapes.append((min(x) / units, min(y) / units, max(x) / units, max(y) / units, f"pin {name}"))

    # Wires of special and regular nets. Special wires end flush with their
    # points; regular ones take the layer's default width and run on by half of it.
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        block = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
        if not block:
            continue
        for net in re.split(r"\n\s*-\s+", block.group(1)):
            words = net.split()
            if not words:
                continue
            name = words[0]
            for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", net)[1:]:
                tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens or tokens[0] != layer:
                    continue
                if "RECT" in tokens:
                    raise SystemExit(f"TM2 SPACING FAIL: net {name} has a routing RECT on {layer}, which this check does not read")
                if special:
                    width, extension = int(tokens[1]), 0
                else:
                    width = round(REGULAR_WIDTH_UM * units)
                    extension = width // 2
                points = []
                index = 0
                while index < len(tokens):
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        index += 3
                    index += 1
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    half = width / 2
                    if ya == yb:
                        box = (min(xa, xb) - extension, ya - half, max(xa, xb) + extension, ya + half)
                    else:
                        box = (xa - half, min(ya, yb) - extension, xa + half, max(ya, yb) + extension)
                    shapes.append(tuple(value / units for value in box) + (name,))
    return shapes


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def violations(shapes, wide, space, run):
    """Pairs of rectangles that do not touch, one wider than wide, closer than space over more than run."""
    found = []
    long_shapes = [shape for shape in shapes if max(shape[2] - shape[0], shape[3] - shape[1]) > run]
    for first_index, a in enumerate(long_shapes):
        for b in long_shapes[first_index + 1:]:
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= wide or touching(a, b):
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y < 0:
                gap, parallel = -overlap_y, overlap_x
            elif overlap_y > 0 and overlap_x < 0:
                gap, parallel = -overlap_x, overlap_y
            else:
                continue
            if gap < space - 1e-6 and parallel > run:
                found.append((a, b, gap, parallel))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--wide", type=float, default=5.0, help="width above which the rule applies, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the rule applies, um")
    parser.add_argument("--density", type=float, nargs=2, default=(0.25, 0.70), help="least and most coverage of the die")
    arguments = parser.parse_args()

    shapes = read_shapes(arguments.def_file, arguments.layer)
    if not shapes:
        print(f"TM2 SPACING FAIL: no {arguments.layer} shape in {arguments.def_file}")
        return 1
    found = violations(shapes, arguments.wide, arguments.space, arguments.run)
    for a, b, gap, parallel in found[:20]:
        print(f"  {a[4]} ({a[0]:.2f} {a[1]:.2f} {a[2]:.2f} {a[3]:.2f}) and {b[4]} ({b[0]:.2f} {b[1]:.2f} {b[2]:.2f} {b[3]:.2f}):"
              f" {gap:.2f} um apart over {parallel:.1f} um")
    coverage = density(arguments.def_file, shapes)
    low, high = arguments.density
    dense = not low <= coverage <= high
    print(f"  {arguments.layer} covers {100 * coverage:.1f}% of the die, against {100 * low:g} to {100 * high:g}%"
          f"{'  FAIL' if dense else ''}")
    verdict = "FAIL" if found or dense else "PASS"
    print(f"TM2 SPACING {verdict}: {len(shapes)} {arguments.layer} shapes, {len(found)} pairs closer than"
          f" {arguments.space} um over more than {arguments.run} um")
    return 1 if found or dense else 0


def density(path, shapes):
    """Share of the die's bounding box that the shapes cover, on a 1 um raster."""
    import numpy
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise SystemExit(f"TM2 SPACING FAIL: {path} has no DIEAREA")
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    x0, y0 = min(x for x, _ in corners), min(y for _, y in corners)
    x1, y1 = max(x for x, _ in corners), max(y for _, y in corners)
    raster = numpy.zeros((int(y1 - y0) + 1, int(x1 - x0) + 1), dtype=bool)
    for sx0, sy0, sx1, sy1, _ in shapes:
        raster[max(0, round(sy0 - y0)):max(0, round(sy1 - y0)), max(0, round(sx0 - x0)):max(0, round(sx1 - x0))] = True
    return raster.mean()


if __name__ == "__main__":
    sys.exit(main())
