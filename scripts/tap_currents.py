#!/usr/bin/env python3
"""Current through each supply tap of the top, from the sign-off's static IR run."""

import argparse
import csv
import os
import re
import sys

POWER_RAILS = ("VDD", "VDD_SW")
GROUND_RAILS = ("VSS",)


class TapError(Exception):
    pass


def sources(ir_dir, rail):
    """Source boxes (layer, x0, y0, x1, y1) in um, as the IR run placed them on the taps."""
    with open(os.path.join(ir_dir, f"{rail}.tcl")) as handle:
        text = handle.read()
    line = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not line:
        raise TapError(f"{rail}: the IR run's sources were not found")
    boxes = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+"\s*){4})\]\]', line.group(1)):
        x0, y0, x1, y1 = (int(value) / 1000 for value in re.findall(r"-?\d+", numbers))
        boxes.append((layer, x0, y0, x1, y1))
    if not boxes:
        raise TapError(f"{rail}: no source box understood")
    return boxes


def total_current(ir_dir, rail):
    with open(os.path.join(ir_dir, f"{rail}.log")) as handle:
        text = handle.read()
    power = re.search(r"Total power\s*:\s*(\S+)", text)
    volts = re.search(r"Supply voltage\s*:\s*(\S+)", text)
    if not power or not volts:
        raise TapError(f"{rail}: the IR log gives no total power or supply voltage")
    return float(power.group(1)), float(volts.group(1))


def tap_currents(ir_dir, rail, boxes):
    """Sum of the currents of the grid's resistors that cross each source box's edge, in A."""
    def inside(layer, x, y, box):
        return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]

    currents = [0.0] * len(boxes)
    rows = 0
    with open(os.path.join(ir_dir, f"{rail}.current.csv"), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise TapError(f"{rail}: the current table's header is not understood: {header}")
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
            rows += 1
            for index, box in enumerate(boxes):
                if inside(layer0, x0, y0, box) != inside(layer1, x1, y1, box):
                    currents[index] += abs(current)
    if rows == 0:
        raise TapError(f"{rail}: the current table is empty")
    return currents


def edge(box):
    layer, x0, y0, x1, y1 = box
    if y0 <= 0.0:
        return "south"
    if x0 <= 20.0:
        return "west"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", default="build/signoff/radiometer_backend/ir")
    parser.add_argument("--out", required=True, help="CSV of the taps")
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest share by which the taps may miss the total")
    args = parser.parse_args()

    rows = []
    totals = {}
    status = 0
    try:
        for rail in POWER_RAILS + GROUND_RAILS:
            boxes = sources(args.ir_dir, rail)
            currents = tap_currents(args.ir_dir, rail, boxes)
            power, volts = total_current(args.ir_dir, rail)
            totals[rail] = (sum(currents), power / volts if volts > 0 else None)
            for box, current in zip(boxes, currents):
                rows.append((rail, edge(box), (box[1] + box[3]) / 2, (box[2] + box[4]) / 2, current))
    except (OSError, TapError, ValueError) as error:
        print(f"tap_currents: FAIL, {error}")
        return 1

    # The ground carries what both power rails draw.
    for rail in GROUND_RAILS:
        totals[rail] = (totals[rail][0], sum(totals[power_rail][1] for power_rail in POWER_RAILS))
    for rail, (taps, expected) in totals.items():
        share = abs(taps - expected) / expected if expected else 1.0
        verdict = "agrees within" if share <= args.tolerance else "FAIL, misses by more than"
        if share > args.tolerance:
            status = 1
        print(f"tap_currents: {rail}: taps carry {taps * 1000:.2f} mA, power over voltage gives "
              f"{expected * 1000:.2f} mA, {verdict} {args.tolerance:.0%}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("rail", "edge", "x_um", "y_um", "current_ma"))
        for rail, side, x, y, current in rows:
            writer.writerow((rail, side, f"{x:.2f}", f"{y:.2f}", f"{current * 1000:.2f}"))
    for rail, side, x, y, current in rows:
        print(f"tap_currents: {rail} {side} tap at ({x:.2f} {y:.2f}) um: {current * 1000:.2f} mA")
    return status


if __name__ == "__main__":
    sys.exit(main())
