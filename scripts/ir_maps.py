#!/usr/bin/env python3
"""Maps of the static drop on every rail of both levels, and the drops held to their shares.

A rail's map is drawn from the sign-off's pin voltages. Where a folder of
node drops from ir_segments.py is given for a level, its rail is drawn from
those instead, which cover every wire of the rail (the top's VDD_SW has no
pin but the four slices). The figures are always the sign-off's own.
"""

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

LEVELS = {"radiometer_slice": ["VDD_SW", "VSS"], "radiometer_backend": ["VDD", "VDD_SW", "VSS"]}
# Raster map: bins across the width, and pixels a bin
BINS = 120
PIXELS = 6


def supply_volts(limits):
    corner = limits.get("power", {}).get("corner", "")
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        raise SystemExit(f"ir_maps: the power corner '{corner}' names no supply voltage")
    return float(f"{match[1]}.{match[2]}")


def read_drops(path, volts):
    """(x, y, drop in volts) of every instance's supply pin, and whether the net is a ground."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise SystemExit(f"ir_maps: {path} lacks the columns {', '.join(sorted(wanted))}")
        points = []
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                raise SystemExit(f"ir_maps: {path} line {number} is not understood: {row}")
            if not all(math.isfinite(value) for value in points[-1]):
                raise SystemExit(f"ir_maps: {path} line {number} holds a value that is not a number")
    if not points:
        raise SystemExit(f"ir_maps: {path} has no instance voltages")
    ground = sum(point[2] for point in points) / len(points) < volts / 2
    return [(x, y, voltage if ground else volts - voltage) for x, y, voltage in points], ground


def read_nodes(path):
    """(x, y, drop in volts) of every node that ir_segments.py reached."""
    if not path.is_file():
        raise SystemExit(f"ir_maps: {path} is missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        try:
            points = [(float(row["x_um"]), float(row["y_um"]), float(row["drop_v"])) for row in reader]
        except (KeyError, ValueError):
            raise SystemExit(f"ir_maps: {path} is not understood")
    if not points:
        raise SystemExit(f"ir_maps: {path} holds no node")
    return points


# Colour scale from dark blue through green and yellow to red
def colour(share):
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 140, 170)), (0.6, (90, 190, 80)), (0.8, (240, 210, 40)), (1.0, (220, 40, 30))]
    share = min(1.0, max(0.0, share))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(path, points, limit, title):
    """A map of the worst drop in each bin, scaled to the level's limit, with the scale as a bar below."""
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plot
    except ImportError:
        plot = None
    xs, ys, drops = zip(*points)
    if plot:
        figure, axes = plot.subplots(figsize=(8, 8 * max(1e-3, (max(ys) - min(ys))) / max(1e-3, (max(xs) - min(xs))) + 1))
        shown = axes.scatter(xs, ys, c=[1e3 * d for d in drops], s=1, cmap="turbo", vmin=0, vmax=1e3 * limit)
        figure.colorbar(shown, ax=axes, label="drop (mV)")
        axes.set_title(title)
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_aspect("equal")
        figure.savefig(path, dpi=100, bbox_inches="tight")
        plot.close(figure)
        return
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    columns = BINS
    rows = max(1, round(columns * (y1 - y0) / max(1e-9, x1 - x0)))
    worst = [None] * (columns * rows)
    for x, y, drop in points:
        column = min(columns - 1, int((x - x0) / max(1e-9, x1 - x0) * columns))
        row = min(rows - 1, int((y1 - y) / max(1e-9, y1 - y0) * rows))
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    # Each bin becomes a square of pixels; bins without a cell (macros, channels) stay grey.
    width = columns * PIXELS
    pixels = []
    for row in range(rows):
        line = []
        for value in worst[row * columns:(row + 1) * columns]:
            line += [(60, 60, 60) if value is None else colour(value / limit)] * PIXELS
        pixels += line * PIXELS
    bar = [(255, 255, 255)] * (width * 6) + [colour(column / (width - 1)) for _ in range(16) for column in range(width)]
    write_png(path, pixels + bar, width, rows * PIXELS + 22)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff", help="sign-off results, one folder a level")
    parser.add_argument("--limits-dir", default="signoff", help="the levels' limits files")
    parser.add_argument("--out", default="build/ir_maps")
    parser.add_argument("--nodes", action="append", default=[], metavar="LEVEL:RAIL=DIR",
                        help="node drops of a rail from ir_segments.py, drawn in place of the pin voltages")
    parser.add_argument("--margin", type=float, default=1.25, help="peak power over the workload's, for the specification's bar")
    parser.add_argument("--specification-pct", type=float, default=2.0)
    args = parser.parse_args()
    node_dirs = dict(item.split("=", 1) for item in args.nodes)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    results, failed = {}, 0
    print(f"{'level':<20} {'rail':<7} {'worst drop':>11} {'share':>7} {'limit':>6}  where")
    for level, rails in LEVELS.items():
        limits = tomllib.loads((Path(args.limits_dir) / f"{level}.limits.toml").read_text())
        limit_pct = limits["limits"]["ir_drop_pct"]
        volts = supply_volts(limits)
        for rail in rails:
            path = Path(args.signoff_dir) / level / "ir" / f"{rail}.voltage.csv"
            if not path.is_file():
                print(f"FAIL  {level} {rail}: {path} is missing")
                failed += 1
                continue
            points, ground = read_drops(path, volts)
            x, y, drop = max(points, key=lambda point: point[2])
            share = 100 * drop / volts
            results[(level, rail)] = share
            ok = share <= limit_pct
            failed += not ok
            shown, source = points, "pin voltages"
            if f"{level}:{rail}" in node_dirs:
                shown, source = read_nodes(Path(node_dirs[f"{level}:{rail}"]) / f"{rail}.nodes.csv"), "every node of the rail"
            picture = out / f"{level}_{rail}.png"
            draw(picture, shown, volts * limit_pct / 100,
                 f"{level} {rail}: worst {1e3 * drop:.2f} mV ({share:.3f}%) of {volts:g} V")
            with open(out / f"{level}_{rail}.csv", "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["x_um", "y_um", "drop_v"])
                writer.writerows((f"{x:.3f}", f"{y:.3f}", f"{value:.4e}") for x, y, value in shown)
            print(f"{level:<20} {rail:<7} {1e3 * drop:>8.2f} mV {share:>6.3f}% {limit_pct:>5.2f}%  ({x:g}, {y:g}) um"
                  f"{'' if ok else '  FAIL'}, map of {source} {picture}")

    # A slice cell sees the top's drop at the slice's pins on top of its own.
    slice_limit = tomllib.loads((Path(args.limits_dir) / "radiometer_slice.limits.toml").read_text())["limits"]["ir_drop_pct"]
    top_limit = tomllib.loads((Path(args.limits_dir) / "radiometer_backend.limits.toml").read_text())["limits"]["ir_drop_pct"]
    for rail in LEVELS["radiometer_slice"]:
        parts = [results.get((level, rail)) for level in LEVELS]
        if None in parts:
            print(f"FAIL  {rail}: the sum of both levels cannot be formed")
            failed += 1
            continue
        total = sum(parts)
        ok = total <= slice_limit + top_limit + 1e-9
        failed += not ok
        print(f"{'both levels':<20} {rail:<7} {'':>11} {total:>6.3f}% {slice_limit + top_limit:>5.2f}%{'' if ok else '  FAIL'}")
        peak = args.margin * total
        ok = peak <= args.specification_pct + 1e-9
        failed += not ok
        print(f"{'at ' + format(args.margin, 'g') + ' times peak':<20} {rail:<7} {'':>11} {peak:>6.3f}% {args.specification_pct:>5.2f}%"
              f"{'' if ok else '  FAIL'}")

    print(f"ir_maps: {len(results)} maps, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
