#!/usr/bin/env python3
"""Spare cell list of a final layout, as a hand-off view."""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_")
OUTPUT_PINS = {"Q", "Y", "X", "L_HI", "L_LO"}


def read_def(path):
    units = None
    spares = {}
    used = set()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and SPARE.match(match.group(1)):
                    name, cell, _, x, y, orient = match.groups()
                    spares[name] = (cell, int(x), int(y), orient)
            elif section == "NETS":
                statement += line
                if line.rstrip().endswith(";"):
                    net = statement.split()[1]
                    # A spare is in use once one of its outputs drives a net
                    # other than its cluster's own tie nets
                    if not re.match(r"^spare_\d+_(low|high)$", net):
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                            if SPARE.match(inst) and pin in OUTPUT_PINS:
                                used.add(inst)
                    statement = ""
    if units is None:
        raise SystemExit(f"spare_list: no UNITS in {path}")
    return units, spares, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--min-clusters", type=int, default=1)
    args = parser.parse_args()

    units, spares, used = read_def(args.def_file)
    clusters = {SPARE.match(name).group(1) for name in spares}
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "cluster", "x_um", "y_um", "orient", "state"])
        for name in sorted(spares):
            cell, x, y, orient = spares[name]
            writer.writerow([name, cell, SPARE.match(name).group(1), f"{x / units:.2f}", f"{y / units:.2f}", orient,
                             "used" if name in used else "free"])
    status = "PASS" if len(clusters) >= args.min_clusters else "FAIL"
    print(f"spare_list: {len(clusters)} clusters, {len(spares)} cells, {len(used)} in use; "
          f"at least {args.min_clusters} clusters asked; {status}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
