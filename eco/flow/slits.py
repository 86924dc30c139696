#!/usr/bin/env python3
"""Slits in the top's TopMetal2 plates wider than 30 um, drawn into its GDS.

The south supply buses of the top's grid are 42.24 um tall, which the kit
allows only with slits (Slt.c.TM2). The database and its DEF keep the grid as
it is; the slits go on the kit's TopMetal2 slit layer of the GDS only, in two
rows along each plate, clear of every TopVia2 cut.
"""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
TOP_VIA2 = (133, 0)
TOP_METAL2_SLIT = (134, 24)

# Kit rules, in um: Slt.a (width), Slt.b (length), Slt.c (plate width
# without a slit), Slt.f (enclosure by the metal), Slt.h4 (space to TopVia2)
SLIT_WIDTH = 2.8
SLIT_LENGTH = 20.0
PLATE_LIMIT = 30.0
ENCLOSURE = 1.0
VIA_SPACE = 1.0

# Our choices: bridges between slits, and the rows' places across the plate
BRIDGE = 8.0
ROWS = (1.0 / 3.0, 2.0 / 3.0)


def wide_parts(metal, slits, dbu):
    """Metal left over after the slits that still holds a square of the plate limit."""
    half = int(round(PLATE_LIMIT / 2 / dbu))
    return (metal - slits).sized(-half).sized(half) & metal


def free_intervals(start, end, blocked):
    """Pieces of [start, end] outside the blocked intervals."""
    pieces = []
    position = start
    for low, high in sorted(blocked):
        if high <= position or low >= end:
            continue
        if low > position:
            pieces.append((position, low))
        position = max(position, high)
    if position < end:
        pieces.append((position, end))
    return pieces


def slits_for(box, metal, cuts, dbu):
    """Slits along one plate's box, at least as long in x as in y, inside the metal."""
    if box.width() < box.height():
        raise SystemExit(f"slits: plate {box} is taller than wide; only east-west plates are handled")
    enclosure = int(round(ENCLOSURE / dbu))
    width = int(round(SLIT_WIDTH / dbu))
    length = int(round(SLIT_LENGTH / dbu))
    bridge = int(round(BRIDGE / dbu))
    space = int(round(VIA_SPACE / dbu))
    shapes = []
    for share in ROWS:
        centre = box.bottom + int(box.height() * share)
        bottom = centre - width // 2
        top = bottom + width
        band = db.Box(box.left, bottom - space, box.right, top + space)
        blocked = [(cut.left - space, cut.right + space) for cut in cuts.each() for cut in [cut.bbox()]
                   if cut.bbox().overlaps(band)]
        for low, high in free_intervals(box.left + enclosure, box.right - enclosure, blocked):
            position = low
            while high - position >= width:
                end = min(position + length, high)
                shapes.append(db.Box(position, bottom, end, top))
                position = end + bridge
    region = db.Region()
    for shape in shapes:
        region.insert(shape)
    # Keep each slit inside the metal by the enclosure
    return region & (metal & db.Region(box)).sized(-enclosure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--check-only", action="store_true", help="only report plates over the limit")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    dbu = layout.dbu
    metal_layer = layout.layer(*TOP_METAL2)
    via_layer = layout.layer(*TOP_VIA2)
    slit_layer = layout.layer(*TOP_METAL2_SLIT)

    metal = db.Region(top.begin_shapes_rec(metal_layer)).merged()
    cuts = db.Region(top.begin_shapes_rec(via_layer))
    existing = db.Region(top.begin_shapes_rec(slit_layer))
    wide = wide_parts(metal, existing, dbu).merged()
    plates = [polygon.bbox() for polygon in wide.each()]
    print(f"slits: {len(plates)} TopMetal2 plates hold a {PLATE_LIMIT:.0f} um square without slits")
    if args.check_only:
        return 1 if plates else 0

    added = db.Region()
    for box in plates:
        added += slits_for(box, metal, cuts & db.Region(box.enlarged(int(round(VIA_SPACE / dbu)))), dbu)
    slits = (existing + added).merged()

    # The result must meet the rules that it answers
    left = wide_parts(metal, slits, dbu)
    near_cuts = slits.sized(int(round(VIA_SPACE / dbu)) - 1) & cuts
    outside = slits - metal.sized(-int(round(ENCLOSURE / dbu)) + 1)
    narrow = slits.width_check(int(round(SLIT_WIDTH / dbu)))
    if not left.is_empty() or not near_cuts.is_empty() or not outside.is_empty() or not narrow.is_empty():
        print(f"slits: FAIL, {left.count()} plates still too wide, {near_cuts.count()} cuts near a slit, "
              f"{outside.count()} slits outside the enclosure, {narrow.count()} slits too narrow")
        return 1

    top.shapes(slit_layer).insert(added)
    layout.write(args.gds_out)
    area = sum(box.area() for box in plates) * dbu * dbu
    print(f"slits: PASS, {added.count()} slits in {len(plates)} plates, "
          f"{added.area() * dbu * dbu / area * 100:.1f}% of their area; wrote {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
