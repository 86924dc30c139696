#!/usr/bin/env python3
"""Every slice output reaches the top only through a clamp, and every clamp's
enable comes from the one clamp register (through buffers only)."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
CLAMP_MASTERS = ("sg13g2_and2_",)
REPEATER_MASTERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_MASTERS = ("sg13g2_inv_",)
# Antenna diodes are passive loads with no supply pin, so they pass no signal into the top
PASSIVE_MASTERS = ("sg13g2_antennanp",)


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="radiometer_backend")
    parser.add_argument("--slice", default="radiometer_slice")
    parser.add_argument("--slice-rtl", default="rtl/radiometer_slice.sv")
    parser.add_argument("--slice-lef", help="slice abstract; its outputs, times the slices found, give the clamps expected")
    parser.add_argument("--expect", type=int, help="clamps expected without an abstract (452)")
    arguments = parser.parse_args()
    if arguments.slice_lef and arguments.expect is not None:
        parser.error("--expect and --slice-lef exclude each other")

    modules = netlist.read_netlist(arguments.netlist)
    if arguments.top not in modules:
        print(f"CLAMPS FAIL: module {arguments.top} not in {arguments.netlist}")
        return 1
    top = modules[arguments.top]
    directions = netlist.read_lef_directions([CELL_LEF])
    if arguments.slice_lef:
        slice_directions = netlist.read_lef_directions([arguments.slice_lef]).get(arguments.slice)
        if not slice_directions:
            print(f"CLAMPS FAIL: no macro {arguments.slice} in {arguments.slice_lef}")
            return 1
    else:
        slice_directions = netlist.read_rtl_directions(arguments.slice_rtl, arguments.slice)
        if arguments.expect is None:
            arguments.expect = 452

    # Drivers and loads of every net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    slice_outputs = []
    for instance in top.instances:
        for pin, bits in instance.pins.items():
            for pin_bit, net in pin_bits(pin, bits):
                if instance.master == arguments.slice:
                    direction = slice_directions.get(pin_bit)
                    if direction is None:
                        print(f"CLAMPS FAIL: {instance.name}/{pin_bit} is not a port of {arguments.slice}")
                        return 1
                    if direction == "output":
                        slice_outputs.append((instance.name, pin_bit, net))
                else:
                    direction = directions.get(instance.master, {}).get(pin, "input")
                if direction == "output":
                    drivers[net].append((instance, pin))
                else:
                    loads[net].append((instance, pin))
    for port, kind in top.ports.items():
        if kind == "output":
            loads[port].append((None, port))
        else:
            drivers[port].append((None, port))
    for left, right in top.assigns:
        loads[right].append((None, left))
        drivers[left].append((None, right))

    failures = []
    enables = collections.Counter()
    clamps = 0
    slices = {name for name, _, _ in slice_outputs}
    if not slices:
        failures.append(f"no instance of {arguments.slice} in {arguments.top}")

    def enable_source(net, depth=0):
        """The register that drives a clamp enable, through repeaters and inverter pairs."""
        if depth > 64:
            return None, "enable path too deep"
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None, f"enable net {net} has {len(sources)} drivers"
        instance, pin = sources[0]
        if instance is None:
            return None, f"enable net {net} comes from port or assign {pin}"
        if instance.master.startswith(REPEATER_MASTERS) or instance.master.startswith(INVERTER_MASTERS):
            inputs = [bits[0] for name, bits in instance.pins.items() if directions.get(instance.master, {}).get(name) == "input"]
            source, reason = enable_source(inputs[0], depth + 1)
            if source and instance.master.startswith(INVERTER_MASTERS):
                source = (source[0], not source[1])
            return source, reason
        if "CLK" in instance.pins and pin in ("Q", "Q_N"):
            return (instance.name, pin == "Q"), None
        return None, f"enable net {net} driven by {instance.master} {instance.name}/{pin}, not a register"

    for slice_name, pin, net in slice_outputs:
        users = loads.get(net, [])
        if not users:
            continue
        for instance, load_pin in users:
            if instance is not None and instance.master.startswith(PASSIVE_MASTERS):
                continue
            if instance is None or not instance.master.startswith(CLAMP_MASTERS):
                where = load_pin if instance is None else f"{instance.master} {instance.name}/{load_pin}"
                failures.append(f"{slice_name}/{pin} reaches {where} without a clamp")
                continue
            other = [bits[0] for name, bits in instance.pins.items()
                     if name != load_pin and directions.get(instance.master, {}).get(name) == "input"]
            source, reason = enable_source(other[0])
            if source is None:
                failures.append(f"clamp {instance.name} on {slice_name}/{pin}: {reason}")
                continue
            if not source[1]:
                failures.append(f"clamp {instance.name} on {slice_name}/{pin}: enable is inverted")
            enables[source[0]] += 1
            clamps += 1

    # Every output of the abstract on every slice instance must meet its own clamp
    if arguments.slice_lef:
        outputs = sum(1 for direction in slice_directions.values() if direction == "output")
        arguments.expect = outputs * len(slices)
        print(f"expected from {arguments.slice_lef}: {outputs} outputs x {len(slices)} slices = {arguments.expect} clamps")

    if len(enables) > 1:
        failures.append("clamp enables come from several registers: " + ", ".join(f"{name} ({count})" for name, count in enables.items()))
    if clamps != arguments.expect:
        failures.append(f"{clamps} clamps found, {arguments.expect} expected")

    print(f"slices {len(slices)}, slice outputs {len(slice_outputs)}, clamps {clamps}, clamp registers {len(enables)}")
    for failure in failures[:40]:
        print("  " + failure)
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    print("CLAMPS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
