#!/usr/bin/env python3
"""Port slacks through a Liberty view against flat timing of the same layout, corner by corner."""

import argparse
import csv
import os
import sys

CHECKS = (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns"))


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"port", "direction", "setup_slack_ns", "hold_slack_ns"}:
        raise ValueError(f"{path} is not a port slack table")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of CORNER_flat.csv and CORNER_model.csv")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest difference that passes, in ns")
    parser.add_argument("--summary", help="CSV of the largest differences, by default summary.csv in the folder")
    parser.add_argument("--asynchronous", default="", help="comma-separated ports whose bound is a path exception")
    args = parser.parse_args()

    # A view keeps no path exception, so the asynchronous inputs, which the
    # level bounds by a maximum delay from the pin, are listed apart.
    asynchronous = set(filter(None, args.asynchronous.split(",")))
    summary = []
    apart = []
    faults = []
    for corner in args.corner:
        try:
            flat = read(os.path.join(args.folder, f"{corner}_flat.csv"))
            model = read(os.path.join(args.folder, f"{corner}_model.csv"))
        except (OSError, ValueError) as error:
            print(f"compare_view_timing: FAIL, {error}")
            return 1
        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            faults.append(f"{corner}: ports in one form only, such as {', '.join(missing[:5])}")
        worst = {}
        compared = 0
        for port in sorted(set(flat) & set(model)):
            for check, column in CHECKS:
                flat_slack, model_slack = flat[port][column], model[port][column]
                if (flat_slack == "") != (model_slack == ""):
                    faults.append(f"{corner}: {port} {check} is timed in the "
                                  f"{'flat netlist' if flat_slack else 'view'} only")
                    continue
                if flat_slack == "":
                    continue
                difference = float(model_slack) - float(flat_slack)
                if port in asynchronous:
                    apart.append((corner, check, difference, port))
                    continue
                compared += 1
                if check not in worst or abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port, float(flat_slack), float(model_slack))
        for check, _ in CHECKS:
            if check not in worst:
                faults.append(f"{corner}: no {check} check was compared")
                continue
            difference, port, flat_slack, model_slack = worst[check]
            summary.append((corner, check, difference, port, flat_slack, model_slack))
            if abs(difference) > args.tolerance:
                faults.append(f"{corner}: {check} at {port} differs by {difference * 1000:+.1f} ps")
        print(f"compare_view_timing: {args.level} {corner}: {compared} port checks compared")

    with open(args.summary or os.path.join(args.folder, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("corner", "check", "largest_difference_ps", "port", "flat_slack_ns", "view_slack_ns"))
        for corner, check, difference, port, flat_slack, model_slack in summary:
            writer.writerow((corner, check, f"{difference * 1000:+.1f}", port, f"{flat_slack:.4f}", f"{model_slack:.4f}"))
        for corner, check, difference, port in apart:
            writer.writerow((corner, f"{check} asynchronous", f"{difference * 1000:+.1f}", port, "", ""))
    for corner, check, difference, port, flat_slack, model_slack in summary:
        print(f"compare_view_timing: {args.level} {corner} {check}: largest difference {difference * 1000:+.1f} ps at {port}"
              f" (flat {flat_slack:.3f} ns, view {model_slack:.3f} ns)")
    for corner, check, difference, port in apart:
        print(f"compare_view_timing: {args.level} {corner} {check}: asynchronous {port} differs by {difference * 1000:+.1f} ps")
    for fault in faults[:20]:
        print(f"compare_view_timing: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare_view_timing: {args.level} {verdict}, tolerance {args.tolerance * 1000:.0f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
