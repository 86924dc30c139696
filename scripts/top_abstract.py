#!/usr/bin/env python3
"""Abstract LEF of the L-shaped top from its final DEF: the notch stays free."""

import argparse
import sys

import klayout.db as kdb

import def_pins


def notch_of(design):
    """The blockage box at the die's northeast corner, found on every layer that has one."""
    x0, y0, x1, y1 = design.box()
    corners = {box for _, box in design.blockages if box[2] == x1 and box[3] == y1 and box[0] > x0 and box[1] > y0}
    if len(corners) != 1:
        raise def_pins.DefError(f"expected one blockage at the northeast corner, found {len(corners)}")
    return corners.pop()


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise def_pins.DefError(f"outline piece {piece} is not a rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def edges_touched(shape, outline):
    """Names of the outline's edges that the shape touches."""
    left, bottom, right, top = shape
    touched = []
    for edge in outline.each_edge():
        (ax, ay), (bx, by) = (edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)
        if ay == by and bottom <= ay <= top and min(right, max(ax, bx)) > max(left, min(ax, bx)):
            touched.append(f"y={ay}")
        if ax == bx and left <= ax <= right and min(top, max(ay, by)) > max(bottom, min(ay, by)):
            touched.append(f"x={ax}")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--antenna-lef", action="append", default=[],
                        help="LEF of the cells and macros that the ports reach, for the pins' antenna areas")
    args = parser.parse_args()

    try:
        design = def_pins.read(args.def_file)
        layers = def_pins.read_layers(args.tech_lef)
        notch = notch_of(design)
    except (OSError, def_pins.DefError) as error:
        print(f"top_abstract: FAIL, {error}")
        return 1

    # Outline: the die less the notch
    die = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in design.outline]))
    notch_region = kdb.Region(kdb.Box(*notch))
    outline_region = (die - notch_region).merged()
    if outline_region.count() != 1:
        print(f"top_abstract: FAIL, the die less the notch is {outline_region.count()} pieces")
        return 1
    outline = next(outline_region.each())
    x0, y0, x1, y1 = design.box()

    # Pins: signal pins on an outer edge, supply taps on the top layer
    routing = [name for name, kind, _ in layers if kind == "ROUTING"]
    top_layer = routing[-1]
    failures = []
    taps = {}
    for pin in design.pins.values():
        if not pin.shapes:
            failures.append(f"{pin.name} has no shape")
        for layer, shape in pin.shapes:
            if layer not in routing:
                failures.append(f"{pin.name} is on {layer}, not a routing layer")
            if pin.is_supply:
                if layer != top_layer:
                    failures.append(f"{pin.name} has a tap on {layer}, not {top_layer}")
                taps.setdefault(pin.name, []).append(shape)
                continue
            touched = edges_touched(shape, outline)
            outer = [edge for edge in touched if edge in (f"x={x0}", f"x={x1}", f"y={y0}", f"y={y1}")]
            if not outer:
                where = "on a notch edge" if touched else "inside the die"
                failures.append(f"{pin.name} at ({design.um(shape[0]):.3f} {design.um(shape[1]):.3f}) is {where}")
            if kdb.Region(kdb.Box(*shape)).overlapping(notch_region).count():
                failures.append(f"{pin.name} lies in the notch")
    for name in sorted(taps):
        print(f"top_abstract: {name} has {len(taps[name])} taps on {top_layer}")
    if not taps:
        failures.append("no supply taps")
    if failures:
        for failure in failures[:20]:
            print(f"top_abstract: {failure}")
        print(f"top_abstract: FAIL, {len(failures)} pin faults")
        return 1

    # Obstructions: the whole L on every routing and cut layer from Metal1 up,
    # less a keep-out of one spacing round each pin of that layer
    first = next(index for index, (_, kind, _) in enumerate(layers) if kind == "ROUTING")
    blocked = [(name, spacing) for name, kind, spacing in layers[first:] if kind in ("ROUTING", "CUT")]
    obstructions = {}
    for name, spacing in blocked:
        keep_out = kdb.Region()
        margin = round((spacing or 0.0) * design.units)
        for pin in design.pins.values():
            for layer, shape in pin.shapes:
                if layer == name:
                    keep_out.insert(kdb.Box(*shape).enlarged(margin, margin))
        region = outline_region - keep_out
        if (region & notch_region).area() != 0:
            print(f"top_abstract: FAIL, the obstruction on {name} reaches into the notch")
            return 1
        obstructions[name] = rectangles(region)

    # Antenna areas of the cells that each signal pin reaches
    antenna = {}
    if args.antenna_lef:
        try:
            areas, masters = def_pins.read_antenna_areas(args.antenna_lef)
            signal_names = {pin.name for pin in design.pins.values() if not pin.is_supply}
            loads = def_pins.read_port_loads(args.def_file, signal_names)
        except (OSError, def_pins.DefError) as error:
            print(f"top_abstract: FAIL, {error}")
            return 1
        for name in sorted(signal_names):
            unknown = [master for _, _, master in loads.get(name, []) if master not in masters]
            if name not in loads or unknown:
                print(f"top_abstract: FAIL, no antenna figures for {name} ({unknown[0] if unknown else 'no net'})")
                return 1
            gate = sum(areas.get((master, pin), (0.0, 0.0))[0] for _, pin, master in loads[name])
            diffusion = sum(areas.get((master, pin), (0.0, 0.0))[1] for _, pin, master in loads[name])
            antenna[name] = (gate, diffusion)

    def um(value):
        return f"{design.um(value):.3f}".rstrip("0").rstrip(".")

    def rect(box):
        return f"RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"

    out = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {design.units} ;",
        "END UNITS",
        "",
        f"MACRO {design.name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design.name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(x1 - x0)} BY {um(y1 - y0)} ;",
    ]
    for pin in sorted(design.pins.values(), key=lambda pin: (pin.is_supply, pin.name)):
        out += [f"  PIN {pin.name}", f"    DIRECTION {pin.direction} ;", f"    USE {pin.use} ;"]
        gate, diffusion = antenna.get(pin.name, (0.0, 0.0))
        if gate > 0:
            out.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            out.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        for layer, shape in pin.shapes:
            out += ["    PORT", f"      LAYER {layer} ;", f"        {rect(kdb.Box(*shape))}", "    END"]
        out.append(f"  END {pin.name}")
    out.append("  OBS")
    # The L itself, so that a placer sees the notch as free floor
    out.append("    LAYER OVERLAP ;")
    out += [f"      {rect(box)}" for box in rectangles(outline_region)]
    for name, _ in blocked:
        out.append(f"    LAYER {name} ;")
        out += [f"      {rect(box)}" for box in obstructions[name]]
    out += ["  END", f"END {design.name}", "", "END LIBRARY", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    signals = sum(1 for pin in design.pins.values() if not pin.is_supply)
    print(f"top_abstract: {design.name} {um(x1 - x0)} x {um(y1 - y0)} um, notch from ({um(notch[0])} {um(notch[1])}),"
          f" {signals} signal pins on the outer edges, {len(antenna)} with antenna areas,"
          f" obstructions on {len(blocked)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
