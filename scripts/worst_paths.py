#!/usr/bin/env python3
"""The three worst setup and hold paths of each mode at the slow and fast corners, from a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def read_paths(report):
    """(slack, start, end, group, wire delay, cell delay, pins) of each path in a timing report."""
    text = report.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block)[1]
        end = re.search(r"Endpoint: (\S+)", block)[1]
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise SystemExit(f"worst_paths: a path from {start} in {report} has no slack")
        # Data arrival part: from the launch clock's last pin to the data arrival time
        arrival = block.split("data arrival time")[0]
        wire = cell = 0.0
        pins = []
        for line in arrival.splitlines():
            match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?", line)
            if not match:
                continue
            delay, name, cell_name = float(match[3]), match[4], match[5]
            pins.append(name)
            if cell_name:
                cell += delay
            else:
                wire += delay
        paths.append((float(slack[1]), start, end, group[1].strip() if group else "", wire, cell, pins))
    return paths


def limit_of(path):
    """What bounds a path, read from its pins and delays."""
    slack, start, end, group, wire, cell, pins = path
    names = [start, end] + pins
    reasons = []
    if group == "asynchronous":
        reasons.append("reset tree")
    if any("clamp_open" in name for name in names):
        reasons.append("clamp enable")
    if any("u_macro" in name for name in (start, end)) or any(re.search(r"u_macro/[A-Z_]*DOUT", name) for name in pins):
        reasons.append("macro access")
    if any(re.match(r"u_slice\d+/", name) for name in names):
        reasons.append("slice boundary")
    if any(not re.search(r"[./$]", name) and not name.startswith("_") for name in (start, end)):
        reasons.append("port budget")
    if wire > 0.3 * (wire + cell) and wire > 0.3:
        reasons.append(f"wire {wire:.2f} ns")
    return ", ".join(reasons) or "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="the sign-off run's timing folder, one folder a mode")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    root = Path(args.timing_dir)
    modes = sorted(folder.name for folder in root.iterdir() if folder.is_dir()) if root.is_dir() else []
    if not modes:
        raise SystemExit(f"worst_paths: {root} holds no mode")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode\n     - Corner\n     - Check\n     - Slack (ns)\n     - Start\n     - End\n     - Limited by")
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"worst_paths: {report} is missing")
                paths = sorted((path for path in read_paths(report) if path[3] != "asynchronous"), key=lambda path: path[0])
                if not paths:
                    raise SystemExit(f"worst_paths: {report} holds no data path")
                for path in paths[:args.count]:
                    print(f"   * - {mode}\n     - {corner.split('_')[0]}\n     - {check}\n     - {path[0]:.3f}\n"
                          f"     - ``{path[1]}``\n     - ``{path[2]}``\n     - {limit_of(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
