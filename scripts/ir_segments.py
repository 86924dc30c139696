#!/usr/bin/env python3
"""Where a rail's static drop is spent, from the sign-off's IR run of a level.

The IR run writes the current of every resistor of the rail's grid, but the
voltage only at instance pins, which at the top are the four slices alone on
VDD_SW. Each resistor is estimated here from the layout (sheet resistance
times squares for a wire, cut resistance over the cuts for a via). A resistive
grid carries current from higher to lower voltage, so every node's drop is the
least sum of current times resistance over any path from a tap, and that path
follows the current upstream. The estimate is scaled by the one factor that
best fits the IR run's own pin voltages, and then held to each of them. With
the kit's sheet resistances the factor comes out near 1.37, which is the IR
run's corner at 125 C against sheet resistances given at room temperature.
"""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import colour, write_png  # noqa: E402

# Sheet resistance in ohm a square and cut resistance in ohm, of the IR run
OHMS = {"Metal1": 0.135, "Metal2": 0.103, "Metal3": 0.103, "Metal4": 0.103, "Metal5": 0.103,
        "TopMetal1": 0.021, "TopMetal2": 0.0145,
        "Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
CUTS = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
        ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    raise SystemExit(f"ir_segments: {message}")


def read_def(path, net):
    """Wires and vias of the net, the via definitions, components and the net's pins."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section[1] if section else "", re.S):
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", match[2])
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", match[2])
        cuts = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
        if layers:
            vias[match[1]] = (layers[1], layers[2], layers[3], cuts)
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section[1]):
        components[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units, match[5])
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for match in re.finditer(r"- \S+ \+ NET (\S+)(.*?);", section[1], re.S):
        if match[1] != net:
            continue
        for box in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                               match[2], re.S):
            x0, y0, x1, y1, px, py = (int(value) / units for value in box.groups()[1:])
            pins.append((box[1], px + x0, py + y0, px + x1, py + y1))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    body = re.search(rf"\n\s*- {re.escape(net)} (.*?);\s*(?:\n|$)", section[1], re.S)
    if not body:
        fail(f"{path} has no special net {net}")
    rects, cuts = defaultdict(list), []
    for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(\S+))",
                               body[1]):
        layer, width = segment[1], int(segment[2]) / units
        x, y = int(segment[3]) / units, int(segment[4]) / units
        if segment[7]:
            if segment[7] not in vias:
                if segment[7].startswith("TopVia2"):
                    cuts.append(("TopMetal1", "TopMetal2", x, y, 1))
                    continue
                fail(f"via {segment[7]} of {net} is not defined in {path}")
            lower, _, upper, count = vias[segment[7]]
            cuts.append((lower, upper, x, y, count))
            continue
        x1 = x if segment[5] == "*" else int(segment[5]) / units
        y1 = y if segment[6] == "*" else int(segment[6]) / units
        half = width / 2
        if y1 == y:
            rects[layer].append((min(x, x1), y - half, max(x, x1), y + half))
        elif x1 == x:
            rects[layer].append((x - half, min(y, y1), x + half, max(y, y1)))
        else:
            fail(f"a diagonal wire of {net} at ({x}, {y}) is not understood")
    return rects, cuts, components, pins


def read_pin_shapes(path, net):
    """The macro's pin rectangles of the net in its LEF, by layer."""
    text = Path(path).read_text()
    macro = re.search(r"\nMACRO (\S+)", text)
    pin = re.search(rf"\n\s*PIN {re.escape(net)}\b(.*?)\n\s*END {re.escape(net)}\b", text, re.S)
    if not macro or not pin:
        return None, []
    shapes, layer = [], None
    for line in pin[1].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    return macro[1], shapes


class Rects:
    """Rectangles of one layer in buckets of 20 um along x, for point queries."""

    def __init__(self, rects):
        self.buckets = defaultdict(list)
        for rect in rects:
            for bucket in range(int(rect[0] // 20), int(rect[2] // 20) + 1):
                self.buckets[bucket].append(rect)

    def holding(self, x, y):
        return [r for r in self.buckets[int(x // 20)] if r[0] - 1e-3 <= x <= r[2] + 1e-3 and r[1] - 1e-3 <= y <= r[3] + 1e-3]


def resistance(edge, layers, cut_index):
    """Estimated resistance of one resistor of the IR run, and what it is."""
    (l0, x0, y0), (l1, x1, y1) = edge
    if l0 == l1:
        both = [r for r in layers[l0].holding(x0, y0) if r in layers[l0].holding(x1, y1)] if l0 in layers else []
        if not both:
            return None, "wire outside every shape"
        length = abs(x1 - x0) + abs(y1 - y0)
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        width = max((r[3] - r[1]) if horizontal else (r[2] - r[0]) for r in both)
        return OHMS[l0] * length / width, f"{l0} wire {width:g} um wide"
    lower, upper = sorted((l0, l1), key=ORDER.index)
    if (lower, upper) not in CUTS:
        return None, "via across several layers"
    near = [c for c in cut_index.get((lower, upper), []) if abs(c[2] - (x0 + x1) / 2) <= 8 and abs(c[3] - (y0 + y1) / 2) <= 8]
    if not near:
        return None, "via with no cut nearby"
    best = min(near, key=lambda c: abs(c[2] - (x0 + x1) / 2) + abs(c[3] - (y0 + y1) / 2))
    return OHMS[CUTS[(lower, upper)]] / best[4], f"{CUTS[(lower, upper)]} array of {best[4]} cuts"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir-dir", required=True, help="the IR run's folder, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened blocks whose pins join the rail")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share, for the map's scale")
    parser.add_argument("--out", required=True, help="folder for the map, the node drops and the worst path")
    parser.add_argument("--tolerance-pct", type=float, default=10.0,
                        help="largest difference from the IR run's pin voltages, in percent of its worst drop")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rects, cuts, components, pins = read_def(args.def_file, args.net)
    for lef in args.lef:
        master, shapes = read_pin_shapes(lef, args.net)
        for name, (cell, px, py, orient) in components.items():
            if cell != master:
                continue
            if orient != "N":
                fail(f"{name} is placed {orient}; only unrotated blocks are handled")
            for layer, x0, y0, x1, y1 in shapes:
                rects[layer].append((px + x0, py + y0, px + x1, py + y1))
    if not pins:
        fail(f"{args.def_file} has no pin of {args.net} to feed it")
    layers = {layer: Rects(shapes) for layer, shapes in rects.items()}
    cut_index = defaultdict(list)
    for cut in cuts:
        cut_index[cut[:2]].append(cut)

    current_path = Path(args.ir_dir) / f"{args.net}.current.csv"
    voltage_path = Path(args.ir_dir) / f"{args.net}.voltage.csv"
    for path in (current_path, voltage_path):
        if not path.is_file():
            fail(f"{path} is missing")

    # Resistors with their current and estimated drop
    graph = defaultdict(list)
    segments, unknown = [], defaultdict(int)
    with open(current_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0"):
            fail(f"{current_path} does not start with the expected header")
        for number, row in enumerate(reader, start=2):
            try:
                node0 = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
                node1 = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
                amps = abs(float(row[6]))
            except (ValueError, IndexError):
                fail(f"{current_path} line {number} is not understood: {row}")
            ohms, kind = resistance((node0, node1), layers, cut_index)
            if ohms is None:
                unknown[kind] += 1
                ohms = 0.0
            drop = amps * ohms
            graph[node0].append((node1, drop, len(segments)))
            graph[node1].append((node0, drop, len(segments)))
            segments.append((node0, node1, amps, ohms, kind))
    if not segments:
        fail(f"{current_path} holds no resistor")

    # A block's pins join in one node at the centre of each pin shape, which
    # the IR run treats as a short between them.
    instance_pins = defaultdict(list)
    for name, (cell, px, py, orient) in components.items():
        for lef in args.lef:
            master, shapes = read_pin_shapes(lef, args.net)
            if cell == master:
                instance_pins[name] = [(layer, px + x0, py + y0, px + x1, py + y1) for layer, x0, y0, x1, y1 in shapes]
    terminals = {}
    for name, shapes in instance_pins.items():
        joint = ("block", name, 0.0)
        terminals[name] = []
        for layer, x0, y0, x1, y1 in shapes:
            inside = [node for node in graph if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            if not inside:
                fail(f"no node of {args.net} on the {layer} pin of {name} at ({x0:g}, {y0:g})")
            centre = min(inside, key=lambda node: abs(node[1] - (x0 + x1) / 2) + abs(node[2] - (y0 + y1) / 2))
            graph[joint].append((centre, 0.0, None))
            graph[centre].append((joint, 0.0, None))
            terminals[name].append(centre)

    # Drop of every node, from the taps
    sources = [node for node in graph
               if any(node[0] == layer and x0 - 1e-3 <= node[1] <= x1 + 1e-3 and y0 - 1e-3 <= node[2] <= y1 + 1e-3
                      for layer, x0, y0, x1, y1 in pins)]
    if not sources:
        fail(f"no node of {args.net} lies in one of its {len(pins)} pins")
    drop = {node: 0.0 for node in sources}
    upstream = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step, index in graph[node]:
            if value + step < drop.get(other, math.inf):
                drop[other] = value + step
                upstream[other] = (node, index)
                heapq.heappush(queue, (value + step, other))

    # The IR run's own pin voltages against the estimate at the same places,
    # after one factor for every resistor that fits them best
    with open(voltage_path, newline="") as stream:
        reported = list(csv.DictReader(stream))
    checks = []
    for row in reported:
        if row["Instance"] not in terminals:
            continue
        value = float(row["Voltage"])
        measured = value if value < args.volts / 2 else args.volts - value
        inside = [drop[node] for node in terminals[row["Instance"]] if node in drop]
        if not inside:
            fail(f"no pin centre of {row['Instance']} is reached from a tap")
        checks.append((row["Instance"], measured, min(inside), max(inside)))
    estimates = sum(high * high for _, _, _, high in checks)
    factor = sum(measured * high for _, measured, _, high in checks) / estimates if estimates else 1.0
    checks = [(name, measured, factor * low, factor * high) for name, measured, low, high in checks]
    worst_reported = max((measured for _, measured, _, _ in checks), default=0.0)
    for name in instance_pins:
        drop.pop(("block", name, 0.0), None)
    drop = {node: factor * value for node, value in drop.items()}
    worst_node = max(drop, key=drop.get)
    report = [f"{args.net}: {len(segments)} resistors, {len(drop)} nodes reached, {len(sources)} nodes in {len(pins)} taps",
              f"resistances scaled by {factor:.3f} to fit the IR run's {len(checks)} block pins"]
    for kind, count in sorted(unknown.items()):
        report.append(f"  {count} resistors without an estimate ({kind}), counted as 0 ohm")
    report.append(f"worst estimated drop {1e3 * drop[worst_node]:.2f} mV ({100 * drop[worst_node] / args.volts:.3f}%) "
                  f"at {worst_node[0]} ({worst_node[1]:g}, {worst_node[2]:g}) um")
    failed = False
    tolerance = args.tolerance_pct / 100 * max(worst_reported, 1e-12)
    for name, measured, low, high in checks:
        off = max(abs(low - measured), abs(high - measured))
        failed |= off > tolerance
        report.append(f"  {name}: IR run {1e3 * measured:.2f} mV, estimate on its pins {1e3 * low:.2f} to {1e3 * high:.2f} mV"
                      f"{'  OFF' if off > tolerance else ''}")

    # The worst path, segment by segment, grouped by what it is
    path_rows, by_kind = [], defaultdict(float)
    node = max((node for shapes in terminals.values() for node in shapes if node in drop), key=drop.get, default=worst_node)
    while node in upstream:
        previous, index = upstream[node]
        if index is None:
            path_rows.append((previous, node, 0.0, 0.0, 0.0, "short between a block's pins"))
            node = previous
            continue
        node0, node1, amps, ohms, kind = segments[index]
        path_rows.append((previous, node, amps, factor * ohms, factor * amps * ohms, kind))
        by_kind[kind] += factor * amps * ohms
        node = previous
    path_rows.reverse()
    report.append(f"worst path to a block pin, from the tap at {path_rows[0][0] if path_rows else node}:")
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        report.append(f"  {1e3 * value:7.2f} mV  {kind}")
    with open(out / f"{args.net}.path.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["from_layer", "from_x", "from_y", "to_layer", "to_x", "to_y", "current_a", "ohms", "drop_v", "kind"])
        for previous, node, amps, ohms, value, kind in path_rows:
            writer.writerow([*previous, *node, f"{amps:.4e}", f"{ohms:.4e}", f"{value:.4e}", kind])
    with open(out / f"{args.net}.nodes.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layer", "x_um", "y_um", "drop_v"])
        for node, value in sorted(drop.items()):
            writer.writerow([*node, f"{value:.4e}"])

    # Map of the worst node drop in each bin, on the scale of the level's share.
    # Bins between straps take the nearest strap's value, up to 24 um away.
    import numpy
    xs = [node[1] for node in drop]
    ys = [node[2] for node in drop]
    x0, y0 = min(xs), min(ys)
    step = max(2.0, (max(xs) - x0) / 1800)
    columns = int((max(xs) - x0) / step) + 1
    rows = int((max(ys) - y0) / step) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    for node, value in drop.items():
        row, column = rows - 1 - int((node[2] - y0) / step), int((node[1] - x0) / step)
        if numpy.isnan(worst[row, column]) or value > worst[row, column]:
            worst[row, column] = value
    filled = worst.copy()
    for _ in range(int(24 / step)):
        for axis in (0, 1):
            for shift in (1, -1):
                moved = numpy.roll(filled, shift, axis=axis)
                gap = numpy.isnan(filled) & ~numpy.isnan(moved)
                filled[gap] = moved[gap]
    limit = args.volts * args.limit_pct / 100
    pixels = [(40, 40, 40) if numpy.isnan(value) else colour(value / limit) for value in filled.ravel()]
    bar = [(255, 255, 255)] * (columns * 6) + [colour(column / max(1, columns - 1)) for _ in range(20) for column in range(columns)]
    write_png(out / f"{args.net}.png", pixels + bar, columns, rows + 26)
    report.append(f"map {out / (args.net + '.png')}: {step:g} um a pixel, colour scale 0 to {1e3 * limit:.1f} mV")
    report.append(f"ir_segments {args.net}: {'FAIL, the estimate differs from the IR run' if failed else 'estimate agrees with the IR run'}")
    (out / f"{args.net}.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
