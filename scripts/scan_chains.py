#!/usr/bin/env python3
"""Lists every scan chain of a gate netlist, in order from scan_in to scan_out."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
UNCONNECTED = re.compile(r"sg13g2_(fill|decap|tiehi|tielo|antennanp)")
# Lockup latches pass a bit within the cycle, like buffers.
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dllrq|dlhq)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# The clamps are the only gates that a chain may pass, on its way out of a slice.
CLAMP = re.compile(r"sg13g2_and2_\d+$")


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent == name:
            return name
        root = self.find(parent)
        self.parent[name] = root
        return root

    def join(self, one, two):
        one, two = self.find(one), self.find(two)
        if one != two:
            self.parent[two] = one


class FlatDesign:
    """Leaf instances with their pins on flat, joined nets."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.nets = UnionFind()
        self.leaves = {}
        self.top = modules[top]
        self.flatten(self.top, "")
        self.loads = defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in self.leaves.items():
            for pin, net in pins.items():
                net = self.nets.find(net)
                self.pin_net[(name, pin)] = net
                if self.directions.get(master, {}).get(pin) == "input":
                    self.loads[net].append((name, pin))

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            if not right.startswith("const_"):
                self.nets.join(prefix + left, prefix + right)
        for instance in module.instances:
            if UNCONNECTED.match(instance.master):
                continue
            path = prefix + instance.name
            if instance.master in self.modules:
                child = self.modules[instance.master]
                child_ports = {}
                for bit in child.ports:
                    child_ports.setdefault(re.sub(r"\[\d+\]$", "", bit), []).append(bit)
                for pin, bits in instance.pins.items():
                    for child_bit, parent_bit in zip(child_ports.get(pin, []), bits):
                        if not parent_bit.startswith("const_"):
                            self.nets.join(prefix + parent_bit, f"{path}/{child_bit}")
                self.flatten(child, path + "/")
                continue
            if instance.master not in self.directions:
                raise SystemExit(f"scan_chains: no view gives the pins of {instance.master} ({path})")
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and not bits[0].startswith("const_"):
                    pins[pin] = prefix + bits[0]
            self.leaves[path] = (instance.master, pins)

    def outputs(self, name):
        master, pins = self.leaves[name]
        return [self.nets.find(net) for pin, net in pins.items() if self.directions[master].get(pin) == "output"]

    def port_net(self, name):
        return self.nets.find(name)


def next_steps(design, net, output_ports, inverted, seen):
    """Scan inputs and scan output ports that a net reaches through buffers, inverters and clamps."""
    found = []
    if net in output_ports:
        found.append(("port", output_ports[net], inverted, []))
    for name, pin in design.loads.get(net, []):
        master = design.leaves[name][0]
        if pin == "SCD":
            found.append(("flop", name, inverted, []))
        elif (BUFFER.match(master) or INVERTER.match(master) or CLAMP.match(master)) and name not in seen:
            seen.add(name)
            flip = inverted ^ bool(INVERTER.match(master))
            for out in design.outputs(name):
                for kind, target, parity, gates in next_steps(design, out, output_ports, flip, seen):
                    found.append((kind, target, parity, gates + ([name] if CLAMP.match(master) else [])))
    return found


def trace(design, scan_in, scan_out):
    """Each chain as a dict, and the list of faults found."""
    ports = sorted((bit for bit, kind in design.top.ports.items() if kind == "input" and bit.startswith(scan_in + "[")),
                   key=lambda bit: int(re.search(r"\[(\d+)\]", bit)[1]))
    output_ports = {design.port_net(bit): bit for bit, kind in design.top.ports.items()
                    if kind == "output" and bit.startswith(scan_out + "[")}
    scan_flops = {name for name, (master, _) in design.leaves.items() if "SCD" in design.directions[master]}
    chains, faults = [], []
    on_chain = defaultdict(int)
    for port in ports:
        number = int(re.search(r"\[(\d+)\]", port)[1])
        net, inverted, flops, gates, end = design.port_net(port), False, [], [], None
        while len(flops) <= len(scan_flops):
            steps = next_steps(design, net, output_ports, inverted, set())
            if len(steps) != 1:
                faults.append(f"chain {number}: after {len(flops)} flops the chain reaches {len(steps)} scan inputs or ports")
                break
            kind, target, inverted, passed = steps[0]
            gates += passed
            if kind == "port":
                end = target
                break
            flops.append(target)
            net = design.pin_net.get((target, "Q"))
            if net is None:
                faults.append(f"chain {number}: {target} has no Q net")
                break
        for flop in flops:
            on_chain[flop] += 1
        if end is not None and end != f"{scan_out}[{number}]":
            faults.append(f"chain {number}: starts at {port} and ends at {end}")
        chains.append({"number": number, "end": end, "flops": flops, "inverted": inverted, "gates": gates})
    missing = sorted(scan_flops - on_chain.keys())
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops are on several chains, such as {twice[0]}")
    if not chains:
        faults.append(f"the netlist has no {scan_in} port")
    return chains, faults


def held_registers(design, patterns):
    """Flat instance and Q net of every register that must hold in test mode."""
    held = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in design.leaves if regex.match(name.replace("\\", ""))]
        if len(found) != 1:
            raise SystemExit(f"scan_chains: {len(found)} registers match the held pattern {pattern}")
        held.append(found[0])
    return held


def settings_list(path, name):
    done = subprocess.run(["tclsh"], input=f"source {{{path}}}\nputs [join ${name} \\x1f]\n",
                          capture_output=True, text=True)
    if done.returncode:
        raise SystemExit(f"scan_chains: {path} does not give {name}: {done.stderr.strip()}")
    return [word for word in done.stdout.strip().split("\x1f") if word]


def net_reference(design, name):
    """A hierarchical reference from the bench to the Q net of a flat register."""
    net = design.leaves[name][1]["Q"]
    return "dut." + ".".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} "
                             for part in net.split("/"))


def write_include(path, source, chains, held):
    lines = [f"// Scan chains of {source}, written by scripts/scan_chains.py",
             f"localparam int CHAINS = {len(chains)};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
             "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};",
             f"localparam int HELD = {len(held)};"]
    if held:
        lines.append("`define SCAN_HELD_SIGNALS {" + ", ".join(held) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate netlists; the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", help="flow settings that name the registers held in test mode (scan_exclude)")
    parser.add_argument("--include", help="SystemVerilog include for the scan shift testbench")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        if not Path(path).is_file():
            sys.exit(f"scan_chains: {path} is missing")
        modules.update(netlist.read_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {', '.join(args.netlists)}")
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((KIT / "sg13g2_sram/lef").glob("*.lef"))
    directions = netlist.read_lef_directions(lefs)
    design = FlatDesign(modules, args.top, directions)

    chains, faults = trace(design, args.scan_in, args.scan_out)
    held = held_registers(design, settings_list(args.settings, "scan_exclude")) if args.settings else []
    scan_flops = {name for name, (master, _) in design.leaves.items() if "SCD" in directions[master]}
    for name in held:
        if name in scan_flops:
            faults.append(f"{name} must hold in test mode but is a scan flop")

    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'clamps':>6}  first flop, last flop")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{chain['number']:>5}  {len(chain['flops']):>6}  {'yes' if chain['inverted'] else 'no':>8}  "
              f"{len(chain['gates']):>6}  {first}, {last}")
    for name in held:
        print(f"held in test mode: {name}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if args.include and not faults:
        write_include(args.include, " ".join(args.netlists), chains, [net_reference(design, name) for name in held])
    print(f"scan_chains {args.top}: {len(chains)} chains, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
