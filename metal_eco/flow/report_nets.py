#!/usr/bin/env python3
"""Wire of the ECO's changed nets by layer, from the final DEF, as a table for the run record."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from metal_eco_picture import read_wires  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    units = next(float(line.split()[3]) for line in Path(args.def_file).read_text().splitlines()
                 if line.startswith("UNITS"))
    lengths = defaultdict(lambda: defaultdict(float))
    for net in nets:
        for layer, x0, y0, x1, y1 in read_wires(args.def_file, {net}, units):
            lengths[net][layer] += abs(x1 - x0) + abs(y1 - y0)
    layers = sorted({layer for per_net in lengths.values() for layer in per_net})
    with open(args.out, "w") as stream:
        stream.write("net\t" + "\t".join(f"{layer}_um" for layer in layers) + "\ttotal_um\n")
        for net in nets:
            row = [lengths[net].get(layer, 0.0) for layer in layers]
            stream.write(net + "\t" + "\t".join(f"{value:.1f}" for value in row) + f"\t{sum(row):.1f}\n")
    total = {layer: sum(lengths[net].get(layer, 0.0) for net in nets) for layer in layers}
    unrouted = [net for net in nets if not lengths[net]]
    print(f"report_nets: {len(nets)} nets, " + ", ".join(f"{layer} {total[layer]:.0f} um" for layer in layers)
          + (f"; without wire: {' '.join(unrouted)}" if unrouted else ""))
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
