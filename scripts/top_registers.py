#!/usr/bin/env python3
"""Writes the testbench include that names the top's own registers and clamp enables in a gate netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_chains import KIT, FlatDesign  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def reference(design, net):
    """A hierarchical reference from the bench to a net of the top module."""
    bus = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if bus and any(port.startswith(bus[1] + "[") for port in design.top.ports):
        return f"dut.{bus[1]}[{bus[2]}]"
    return f"dut.{net}" if SIMPLE.fullmatch(net) else f"dut.\\{net} "


def rtl_name(instance):
    """The RTL's name of a register, from its cell's instance name."""
    return re.sub(r"\$_\w+$", "", instance)


def rtl_registers(names):
    """References to the registers' bits in the RTL, and the wires that they need.

    The netlist numbers the bits of a packed array of several dimensions as
    one vector, which the RTL can't index as such. Each vector is therefore
    read whole into a wire that spans the bits that the netlist numbers."""
    spans = {}
    for name in names:
        bit = re.fullmatch(r"(.*)\[(\d+)\]", rtl_name(name))
        if bit:
            low, high = spans.get(bit[1], (int(bit[2]), int(bit[2])))
            spans[bit[1]] = (min(low, int(bit[2])), max(high, int(bit[2])))
    wires = {vector: f"rtl_register_{number}" for number, vector in enumerate(sorted(spans))}
    lines = []
    for vector, wire in wires.items():
        low, high = spans[vector]
        lines.append(f"wire [{high}:{low}] {wire} = dut.{vector};")
        lines.append(f"initial if ($bits(dut.{vector}) != {high - low + 1}) "
                     f"$fatal(1, \"top_registers: dut.{vector} is not {high - low + 1} bits wide in the RTL\");")
    references = []
    for name in names:
        bit = re.fullmatch(r"(.*)\[(\d+)\]", rtl_name(name))
        references.append(f"{wires[bit[1]]}[{bit[2]}]" if bit else f"dut.{rtl_name(name)}")
    return references, lines


def clamp_gates(design, net):
    """The clamp gates that a slice output reaches through the top's buffers, and any other loads."""
    gates, others = [], []
    for name, pin in design.loads.get(net, []):
        master = design.leaves[name][0]
        if "/" in name:
            continue
        if re.match(r"sg13g2_and2_\d+$", master):
            gates.append((name, pin))
        elif re.match(r"sg13g2_buf_\d+$", master):
            for out in design.outputs(name):
                more_gates, more_others = clamp_gates(design, out)
                gates += more_gates
                others += more_others
        else:
            others.append(name)
    return gates, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists; the top's last")
    parser.add_argument("--top", default="radiometer_backend")
    parser.add_argument("--partition", default="radiometer_slice", help="module of the slices")
    parser.add_argument("--include", required=True)
    parser.add_argument("--rtl-names", action="store_true",
                        help="name each register and clamp enable pin as the RTL does, for a run of that RTL")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        if not Path(path).is_file():
            sys.exit(f"top_registers: {path} is missing")
        modules.update(netlist.read_netlist(path))
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((KIT / "sg13g2_sram/lef").glob("*.lef"))
    directions = netlist.read_lef_directions(lefs)
    design = FlatDesign(modules, args.top, directions)

    # The top's own registers, by the net on Q or else on Q_N
    registers, names = [], []
    for name, (master, pins) in sorted(design.leaves.items()):
        if "/" in name or "CLK" not in directions[master] or "gcp" in master:
            continue
        net = pins.get("Q") or pins.get("Q_N")
        if net:
            registers.append(reference(design, net))
            names.append(name)

    # Every gate that a slice output drives, through buffers at most, is a clamp; its other input is a clamp enable.
    slices = [instance for instance in design.top.instances if instance.master == args.partition]
    outputs = [bit for bit, kind in modules[args.partition].ports.items() if kind == "output"]
    enables, unclamped, tied = set(), [], []
    for instance in slices:
        for bit in outputs:
            gates, others = clamp_gates(design, design.nets.find(f"{instance.name}/{bit}"))
            if not gates or others:
                unclamped.append(f"{instance.name}/{bit}")
                continue
            for name, pin in gates:
                enable_pin = {"A": "B", "B": "A"}[pin]
                other = design.leaves[name][1].get(enable_pin)
                if other is None:
                    tied.append(f"{instance.name}/{bit}")
                elif args.rtl_names:
                    enables.add(f"dut.{name}.{enable_pin}")
                else:
                    enables.add(other)
    if not slices or not registers or unclamped:
        sys.exit(f"top_registers: {len(slices)} slices, {len(registers)} registers, "
                 f"{len(unclamped)} slice outputs without one clamp, such as {unclamped[:3]}")

    # A clamp with a constant enable is left for the testbench to catch.
    if tied:
        print(f"top_registers: {len(tied)} clamps have a constant enable, such as {tied[0]}")

    wires = []
    if args.rtl_names:
        registers, wires = rtl_registers(names)
    lines = [f"// Registers and clamp enables of {' '.join(args.netlists)}, written by scripts/top_registers.py",
             f"localparam int TOP_REGISTERS = {len(registers)};",
             *wires,
             f"localparam int CLAMP_ENABLES = {len(enables)};",
             "`define TOP_REGISTER_BITS {" + ", ".join(registers) + "}",
             "// Name of each register by its bit, the last one first",
             "localparam string TOP_REGISTER_NAMES [TOP_REGISTERS] = '{"
             + ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in reversed(names)) + "};",
             "`define CLAMP_ENABLE_BITS {"
             + ", ".join(sorted(enables) if args.rtl_names else (reference(design, net) for net in sorted(enables))) + "}"]
    Path(args.include).write_text("\n".join(lines) + "\n")
    print(f"top_registers: {len(registers)} registers of the top, {len(slices)} slices with "
          f"{len(outputs)} clamped outputs each, {len(enables)} clamp enable {'pins' if args.rtl_names else 'nets'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
