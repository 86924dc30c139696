#!/usr/bin/env python3
"""No top cell on VDD_SW: every instance but the slices has its supply pins on VDD and VSS, the slices on VDD_SW and VSS."""

import argparse
import fnmatch
import os
import re
import sys

KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
DEFAULT_LEFS = [
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]


def supply_pins(lef_paths):
    """{master: {pin: 'POWER' or 'GROUND'}} from the LEF macros."""
    masters = {}
    for path in lef_paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def read_def(path):
    """Components {name: master} and the supply connections [(net, instance pattern, pin)]."""
    text = open(path).read()
    components = {}
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    for statement in block.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
    connections = []
    block = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if block:
        for net in re.split(r"\n\s*-\s+", "\n" + block.group(1)):
            words = net.split()
            if not words:
                continue
            head = net.split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance != "PIN":
                    connections.append((words[0], instance.replace("\\", ""), pin))
    return components, connections


def matches(name, pattern):
    """DEF instance patterns know only '*'; brackets are part of the name."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, besides the kit's cells and the top's SRAMs")
    parser.add_argument("--slices", default="u_slice[0-3]", help="instance pattern of the slices")
    parser.add_argument("--slice-count", type=int, default=4)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--switched", default="VDD_SW")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    masters = supply_pins(DEFAULT_LEFS + arguments.lef)
    components, connections = read_def(arguments.def_file)
    faults = []

    # Net of each supply pin. A pattern such as '*' names every instance that has the pin.
    slices = [name for name in components if fnmatch.fnmatchcase(name, arguments.slices)]
    if len(slices) != arguments.slice_count:
        faults.append(f"{len(slices)} instances match {arguments.slices}, not {arguments.slice_count}")
    counted = 0
    for name, master in components.items():
        if master not in masters:
            faults.append(f"{name}: master {master} is in none of the LEF files")
            continue
        is_slice = name in slices
        for pin, use in masters[master].items():
            nets = {net for net, pattern, connected_pin in connections
                    if connected_pin == pin and matches(name, pattern)}
            wanted = arguments.ground if use == "GROUND" else (arguments.switched if is_slice else arguments.power)
            if nets != {wanted}:
                faults.append(f"{name}/{pin} ({master}) is on {', '.join(sorted(nets)) or 'no net'}, not {wanted}")
            counted += 1

    for fault in faults[:20]:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"TOP SUPPLY {verdict}: {len(components) - len(slices)} top instances on {arguments.power} and {arguments.ground},"
          f" {len(slices)} slices on {arguments.switched} and {arguments.ground}; {counted} supply pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
