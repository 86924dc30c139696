#!/usr/bin/env python3
"""Asynchronous resets at the top's clock-domain and macro boundaries, in a gate netlist.

We check three rules that the sign-off crossing search leaves out, since it
judges no reset-domain crossing. A register that another domain's reset
clears can change at any instant, so it feeds at most one register that the
reset leaves alone, and no decision splits. A register whose output another
domain takes as held data, not through a synchronizer, has no asynchronous
reset. A register that drives a function pin of the master table's macros has
no asynchronous reset that could move such a pin between clock edges: their reset, if any,
comes only from registers that have no reset of their own. And every register
that reaches such a register's inputs through logic, or the enable of the
clock gate that clocks it, changes only at clock edges while a reset asserts:
it too has no reset but from registers that have none of their own. Resets
are traced with the function mode's constants on the selects of the kit's
muxes.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_chains import KIT, FlatDesign  # noqa: E402

CLOCK_PINS = ("CLK", "GATE", "GATE_N")
RESET_PINS = ("RESET_B", "SET_B")
SCAN_PINS = ("SCD", "SCE")


class Cones:
    def __init__(self, design, directions, case):
        self.design = design
        self.directions = directions
        self.case = {design.nets.find(port): value for port, value in case.items()}
        self.driver = {}
        for name, (master, pins) in design.leaves.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.driver[design.nets.find(net)] = (name, pin)
        self.inputs = {design.nets.find(bit) for bit, kind in design.top.ports.items() if kind == "input"}
        self.port_name = {design.nets.find(bit): bit for bit in design.top.ports}

    def constant(self, net):
        """A net's value under the case constants, through buffers and inverters, or None."""
        inverted = 0
        for _ in range(64):
            net = self.design.nets.find(net)
            if net in self.case:
                return self.case[net] ^ inverted
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            master = self.master(name)
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = self.pins(name)["A"]
            elif master.startswith("sg13g2_inv"):
                net = self.pins(name)["A"]
                inverted ^= 1
            else:
                return None
        return None

    def master(self, name):
        return self.design.leaves[name][0]

    def pins(self, name):
        return self.design.leaves[name][1]

    def sequential(self, name):
        pins = self.directions[self.master(name)]
        return any(pin in pins for pin in CLOCK_PINS) and ("Q" in pins or "GCLK" in pins)

    def clock_gate(self, name):
        return "GCLK" in self.directions[self.master(name)]

    def sources(self, net, through_gates=False):
        """Registers, macros and input ports that reach a net through logic."""
        found = set()
        stack = [self.design.nets.find(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                found.add(("port", self.port_name[net]))
                continue
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            master = self.master(name)
            if master.startswith("sg13g2_tie"):
                continue
            if self.clock_gate(name) and through_gates:
                stack.append(self.design.nets.find(self.pins(name)["CLK"]))
                continue
            if self.sequential(name) or master not in STANDARD_CELLS:
                found.add(("cell", name))
                continue
            pins = self.pins(name)
            select = self.constant(pins["S"]) if master.startswith("sg13g2_mux2") and "S" in pins else None
            if select is not None:
                stack.append(self.design.nets.find(pins["A1" if select else "A0"]))
                continue
            for pin, input_net in pins.items():
                if self.directions[master].get(pin) == "input":
                    stack.append(self.design.nets.find(input_net))
        return found

    def clock_domains(self, name):
        pin = next((pin for pin in CLOCK_PINS if pin in self.pins(name)), None)
        if pin is None:
            return set()
        return {source for kind, source in self.sources(self.pins(name)[pin], through_gates=True) if kind == "port"}

    def reset_sources(self, name):
        found = set()
        for pin in RESET_PINS:
            if pin in self.pins(name):
                found |= self.sources(self.pins(name)[pin])
        return found

    def data_loads(self, name):
        """Registers whose data inputs a register's outputs reach through logic."""
        found = set()
        stack = [net for pin, net in self.pins(name).items() if self.directions[self.master(name)].get(pin) == "output"]
        seen = set()
        while stack:
            net = self.design.nets.find(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.design.loads.get(net, []):
                master = self.master(load)
                if pin in CLOCK_PINS + RESET_PINS + SCAN_PINS:
                    continue
                if self.sequential(load) or master not in STANDARD_CELLS:
                    found.add(load)
                    continue
                stack.extend(output for output_pin, output in self.pins(load).items()
                             if self.directions[master].get(output_pin) == "output")
        return found

    def data_sources(self, name):
        found = set()
        for pin, net in self.pins(name).items():
            if self.directions[self.master(name)].get(pin) == "input" and pin not in CLOCK_PINS + RESET_PINS + SCAN_PINS:
                found |= self.sources(net)
        return found


STANDARD_CELLS = set()


class BusDesign(FlatDesign):
    """FlatDesign with the bits of bus pins, such as a macro's address, as pins of their own."""

    def flatten(self, module, prefix):
        super().flatten(module, prefix)
        for instance in module.instances:
            path = prefix + instance.name
            if path not in self.leaves:
                continue
            pins = self.leaves[path][1]
            for pin, bits in instance.pins.items():
                if len(bits) > 1:
                    for index, bit in enumerate(reversed(bits)):
                        if not bit.startswith("const_"):
                            pins[f"{pin}[{index}]"] = prefix + bit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="radiometer_backend")
    parser.add_argument("--lef", action="append", default=[], help="views of hardened blocks in the netlist")
    parser.add_argument("--rtl-view", action="append", default=[],
                        help="FILE:MODULE, a hardened block's ports from its RTL where no view is built yet")
    parser.add_argument("--domain", action="append", required=True,
                        help="CLOCK=RESETS: a clock port and the patterns of its own reset sources")
    parser.add_argument("--macro-pins", action="append", default=[],
                        help="INSTANCE_PATTERN:PIN,PIN: macro pins whose registers must have no reset")
    parser.add_argument("--synchronizer", default="*first_stage*",
                        help="pattern of synchronizer first stages, which may take a foreign level")
    parser.add_argument("--case", action="append", default=[],
                        help="PORT=VALUE, a constant of the function mode on a mux select")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"reset_domains: {args.netlist} is missing")
    stdcell_lef = KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    lefs = [stdcell_lef] + sorted((KIT / "sg13g2_sram/lef").glob("*.lef")) + args.lef
    directions = netlist.read_lef_directions(lefs)
    for entry in args.rtl_view:
        path, _, module = entry.rpartition(":")
        directions[module] = netlist.read_rtl_directions(path, module)
    STANDARD_CELLS.update(netlist.read_lef_directions([stdcell_lef]))
    modules = netlist.read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"reset_domains: no module {args.top} in {args.netlist}")
    design = BusDesign(modules, args.top, directions)
    case = {}
    for entry in args.case:
        port, _, value = entry.partition("=")
        case[port] = int(value)
    cones = Cones(design, directions, case)

    domains = {}
    for entry in args.domain:
        clock, _, patterns = entry.partition("=")
        domains[clock] = patterns.split(",")
    foreign = {clock: [pattern for other, patterns in domains.items() if other != clock for pattern in patterns]
               for clock in domains}

    registers = [name for name in design.leaves if cones.sequential(name) and not cones.clock_gate(name)]
    domain_of = {}
    faults = []
    for name in registers:
        clocks = cones.clock_domains(name) & set(domains)
        if len(clocks) == 1:
            domain_of[name] = clocks.pop()

    def named(source):
        return source[1]

    # A foreign reset reaches no decision directly
    foreign_cleared = {}
    for name, clock in domain_of.items():
        sources = {named(source) for source in cones.reset_sources(name)
                   if any(fnmatch.fnmatchcase(named(source), pattern) for pattern in foreign[clock])}
        if sources:
            foreign_cleared[name] = sources
    for name, sources in foreign_cleared.items():
        free = sorted(load for load in cones.data_loads(name)
                      if not sources <= foreign_cleared.get(load, set()))
        if len(free) > 1:
            faults.append(f"{name} ({domain_of[name]}) is cleared by {', '.join(sorted(sources))} of another domain "
                          f"and feeds {len(free)} registers that this reset leaves alone, such as {', '.join(free[:3])}")

    # Held data across domains has no reset
    crossings = 0
    for name, clock in domain_of.items():
        if fnmatch.fnmatchcase(name, args.synchronizer):
            continue
        for kind, source in cones.data_sources(name):
            if kind != "cell" or domain_of.get(source, clock) == clock:
                continue
            crossings += 1
            if cones.reset_sources(source):
                faults.append(f"{source} ({domain_of[source]}) is held data for {name} ({clock}) "
                              f"and has an asynchronous reset")

    def asynchronous_resets(name):
        """Reset sources of a register that can assert between its clock edges."""
        return sorted(reset for reset_kind, reset in cones.reset_sources(name)
                      if reset_kind != "cell" or not cones.sequential(reset) or cones.reset_sources(reset))

    # Registers at the master table's pins have no reset
    macro_registers = 0
    macro_drivers = set()
    for entry in args.macro_pins:
        pattern, _, pin_list = entry.rpartition(":")
        instances = [name for name in design.leaves if fnmatch.fnmatchcase(name, pattern)]
        if not instances:
            faults.append(f"no macro matches {pattern}")
        for instance in instances:
            for pin, net in cones.pins(instance).items():
                if re.sub(r"\[\d+\]$", "", pin) not in pin_list.split(","):
                    continue
                for kind, source in cones.sources(net):
                    if kind != "cell":
                        continue
                    macro_registers += 1
                    macro_drivers.add(source)
                    for reset in asynchronous_resets(source):
                        faults.append(f"{source} drives {instance}/{pin} and has a reset from {reset}, "
                                      f"which can change between clock edges")

    def gate_enables(name):
        """Registers that reach the enables of the clock gates that clock a register."""
        found = set()
        pin = next((pin for pin in CLOCK_PINS if pin in cones.pins(name)), None)
        for kind, gate in cones.sources(cones.pins(name)[pin]) if pin else ():
            if kind == "cell" and cones.clock_gate(gate):
                found |= cones.sources(cones.pins(gate)["GATE"])
        return found

    # Their inputs' registers, and those of the clock gates of both, change
    # only at clock edges while a reset asserts
    cone_registers = set()
    cone_loads = {}
    for driver in sorted(macro_drivers):
        if not cones.sequential(driver):
            continue
        for kind, source in cones.data_sources(driver) | gate_enables(driver):
            if kind != "cell" or not cones.sequential(source) or source in macro_drivers:
                continue
            cone_registers.add(source)
            cone_loads.setdefault(source, set()).add(driver)
    gated = {}
    for register in sorted(cone_registers):
        for kind, source in gate_enables(register):
            if kind == "cell" and cones.sequential(source):
                gated.setdefault(source, set()).add(register)
    for source, loads in sorted(cone_loads.items()):
        resets = asynchronous_resets(source)
        if resets:
            faults.append(f"{source} feeds {len(loads)} registers at the macro pins, such as {min(loads)}, "
                          f"and has a reset from {', '.join(resets)}, which can change between clock edges")
    for source, gated_registers in sorted(gated.items()):
        if asynchronous_resets(source):
            faults.append(f"{source} reaches the clock gates of {len(gated_registers)} registers that feed the macro pins' "
                          f"registers, such as {min(gated_registers)}, and can change between clock edges")

    for fault in sorted(set(faults)):
        print(f"FAIL  {fault}")
    unknown = len(registers) - len(domain_of)
    print(f"reset_domains {args.top}: {len(registers)} registers, {len(domain_of)} in one domain "
          f"({unknown} in none or several), {len(foreign_cleared)} cleared by another domain, "
          f"{crossings} held-data inputs, {macro_registers} macro pin drivers, "
          f"{len(cone_registers)} registers in their input cones, "
          f"{len(set(faults))} faults; {'PASS' if not faults else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
