#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*|dllrq|dlhq)_\d+$")
TARGET_UTILIZATION = 0.52


def read_settings(path):
    """The variables that the settings file leaves behind, each as a Tcl list."""
    script = f"""
        source {{{path}}}
        foreach name [lsort [info vars]] {{
            if {{[array exists $name] || $name in {{argv argv0 argc tcl_interactive env errorInfo errorCode auto_path tcl_library tcl_version tcl_patchLevel tcl_pkgPath tcl_platform}}}} continue
            puts "$name\\t[join [set $name] \\x1f]"
        }}
    """
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"check_floorplan: the settings do not load: {done.stderr.strip()}")
    settings = {}
    for line in done.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    return settings


def read_lef(paths):
    """{master: {"size": (w, h), "class": str, "pins": {pin: (direction, use)}}}"""
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            masters[name] = {"size": (float(size[1]), float(size[2])), "class": kind[1] if kind else "CORE", "pins": pins}
    return masters


def sections(text):
    return {name: body for name, body in re.findall(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.M | re.S)}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units))
    parts = sections(text)

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:.*?)\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", parts.get("COMPONENTS", ""), re.M):
        components[unescape(name)] = {"master": master, "status": status, "x": float(x) / units, "y": float(y) / units, "orient": orient}
    unplaced = re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ UNPLACED)?\s*;", parts.get("COMPONENTS", ""), re.M)

    pins = {}
    for entry in re.split(r"^\s*- ", parts.get("PINS", ""), flags=re.M)[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {"net": net[1] if net else None, "layer": layer[1] if layer else None,
                      "x": float(place[1]) / units if place else None, "y": float(place[2]) / units if place else None,
                      "use": use[1] if use else "SIGNAL"}

    special = {}
    for entry in re.split(r"^\s*- ", parts.get("SPECIALNETS", ""), flags=re.M)[1:]:
        name = entry.split()[0]
        header = entry.split("+", 1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", entry))
        special[name] = {"connections": connections, "layers": layers}

    nets = {}
    routed_layers = defaultdict(set)
    for entry in re.split(r"^\s*- ", parts.get("NETS", ""), flags=re.M)[1:]:
        name = entry.split()[0]
        header = entry.split("+", 1)[0]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
            routed_layers[layer].add(unescape(name))
    return {"units": units, "die": die, "rows": rows, "components": components, "unplaced": unplaced,
            "pins": pins, "special": special, "nets": nets, "routed_layers": routed_layers}


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(one, two):
    return one[0] < two[2] - 1e-6 and two[0] < one[2] - 1e-6 and one[1] < two[3] - 1e-6 and two[1] < one[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", help="placed layout (default: build/LEVEL/3_place.def)")
    parser.add_argument("--settings", help="flow settings (default: flow/LEVEL/settings.tcl)")
    parser.add_argument("--limits", help="locked limits (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--same-outline", metavar="DEF", help="a layout whose outline, rows and pins this one must keep")
    args = parser.parse_args()

    def_file = args.def_file or f"build/{args.level}/3_place.def"
    settings_file = args.settings or f"flow/{args.level}/settings.tcl"
    limits_file = args.limits or f"signoff/{args.level}.limits.toml"
    for path in (def_file, settings_file, limits_file):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing, so nothing can be checked")

    settings = read_settings(settings_file)
    limits = tomllib.loads(Path(limits_file).read_text())
    macro_masters = settings.get("macro_masters", [])
    lefs = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [KIT / f"sg13g2_sram/lef/{name}.lef" for name in macro_masters]
    masters = read_lef(lefs)
    layout = read_def(def_file)
    components = layout["components"]
    checks = Checks()

    def value(name, default=None):
        found = settings.get(name)
        return found[0] if found else default

    unknown = sorted({c["master"] for c in components.values()} - masters.keys())
    checks.item("views", not unknown, f"masters without a LEF: {', '.join(unknown[:5])}" if unknown else "every master has its LEF")
    components = {name: c for name, c in components.items() if c["master"] in masters}
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if name not in macros}
    checks.item("placed", not layout["unplaced"], f"{len(layout['unplaced'])} instances are not placed")

    # Utilization over the core, cells and macros, fill and decap left out
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + masters_row_height(masters))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counted = [c for c in components.values() if not re.search(r"fill|decap", c["master"])]
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in counted)
    utilization = area / core_area
    planned = float(value("utilization", "nan"))
    checks.item("utilization/target", abs(planned - TARGET_UTILIZATION) < 1e-9,
                f"the settings aim at {planned:.0%}, the specification at {TARGET_UTILIZATION:.0%}")
    checks.item("utilization/placed", utilization <= TARGET_UTILIZATION,
                f"{utilization:.1%} of a core of {core_area / 1e6:.3f} mm2 ({len(cells)} cells, {len(macros)} macros)")

    # Macros: strips in order from south to north, orientation, legality
    strips = settings.get("macro_strips", [])
    placed_strips = []
    for strip, master, pattern, orient in zip(*[iter(strips)] * 4):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name, c in macros.items() if c["master"] == master and regex.match(name)]
        if len(found) != 1:
            checks.item(f"macros/{strip}", False, f"{len(found)} instances of {master} match {pattern}")
            continue
        macro = macros[found[0]]
        wanted = ORIENTATIONS.get(orient, orient)
        checks.item(f"macros/{strip}/orientation", macro["orient"] == wanted,
                    f"{found[0]} is {macro['orient']}, the plan wants {wanted} (pins facing its logic)")
        placed_strips.append((strip, macro["y"]))
    order = [strip for strip, _ in sorted(placed_strips, key=lambda s: s[1])]
    planned_order = [strip for strip, _ in placed_strips]
    checks.item("macros/order", order == planned_order, f"south to north: {', '.join(order)}")
    grid = 0.005
    for name, macro in sorted(macros.items()):
        box = box_of(macro, masters)
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (macro["x"], macro["y"]))
        others = [other for other, c in macros.items() if other != name and overlap(box, box_of(c, masters))]
        checks.item(f"macros/{name}/legal", inside and on_grid and macro["status"] == "FIXED" and not others,
                    f"inside the core {inside}, on the grid {on_grid}, {macro['status']}, overlaps {others or 'nothing'}")

    # Keep-outs: no cell within a macro's halo
    halo_x, halo_y = float(value("macro_halo_x", 0)), float(value("macro_halo_y", 0))
    intruders = []
    for name, macro in macros.items():
        box = box_of(macro, masters)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders += [cell for cell, c in cells.items() if overlap(keep_out, box_of(c, masters))]
    checks.item("keep_outs", not intruders, f"{len(intruders)} cells inside a macro halo of {halo_x} x {halo_y} um"
                + (f", such as {intruders[0]}" if intruders else ""))
    outside = [cell for cell, c in cells.items() if not (core[0] - 1e-6 <= c["x"] and box_of(c, masters)[2] <= core[2] + 1e-6
                                                         and core[1] - 1e-6 <= c["y"] and box_of(c, masters)[3] <= core[3] + 1e-6)]
    checks.item("cells_in_core", not outside, f"{len(outside)} cells outside the core")

    # Pin sides and layers
    x0, y0, x1, y1 = layout["die"]
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"}

    def edge(pin):
        gaps = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
        return min(gaps, key=gaps.get)

    def ports(group):
        return [name for name in pins if re.sub(r"\[\d+\]$", "", name) in group]

    unplaced_pins = [name for name, pin in pins.items() if pin["x"] is None]
    checks.item("pins/placed", not unplaced_pins, f"{len(unplaced_pins)} ports have no place")
    placed_pins = {name: pin for name, pin in pins.items() if pin["x"] is not None}
    sides = [("south", settings.get("south_pins", [])), ("north", settings.get("north_inputs", []) + settings.get("north_outputs", [])
                                                         + settings.get("clock_port", []))]
    listed = set()
    for side, group in sides:
        names = [name for name in ports(group) if name in placed_pins]
        listed |= set(names)
        wrong = [name for name in names if edge(placed_pins[name]) != side]
        checks.item(f"pins/{side}", names and not wrong, f"{len(names)} ports, {len(wrong)} elsewhere"
                    + (f", such as {wrong[0]} on the {edge(placed_pins[wrong[0]])} edge" if wrong else ""))
    strays = sorted(set(placed_pins) - listed)
    checks.item("pins/listed", not strays, f"ports with no side in the settings: {', '.join(strays[:5]) or 'none'}")
    clock = value("clock_port")
    if clock in placed_pins:
        offset = abs(placed_pins[clock]["x"] - (x0 + x1) / 2) / (x1 - x0)
        checks.item("pins/clock", offset <= 0.1, f"{clock} lies {offset:.0%} of the width from the middle of the edge")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    rank = {layer: number for number, layer in enumerate(LAYERS)}
    checks.item("layers/settings", value("max_routing_layer") == top_layer,
                f"signals route up to {value('max_routing_layer')}, the specification allows {top_layer}")
    high_pins = [name for name, pin in placed_pins.items() if rank.get(pin["layer"], 99) > rank[top_layer]]
    checks.item("layers/pins", not high_pins, f"{len(high_pins)} signal ports above {top_layer}")
    high_wires = sorted({net for layer, names in layout["routed_layers"].items() if rank.get(layer, 99) > rank[top_layer] for net in names})
    checks.item("layers/wires", not high_wires, f"{len(high_wires)} signal nets above {top_layer}")

    # Supplies: every supply pin of every instance on its net, and each net with a port and a grid
    supply_nets = [value("power_net"), value("ground_net")]
    for net in supply_nets:
        entry = layout["special"].get(net)
        grid_layers = entry["layers"] if entry else set()
        high = sorted(layer for layer in grid_layers if rank.get(layer, 99) > rank[top_supply])
        checks.item(f"supply/{net}/grid", entry is not None and ("PIN", net) in entry["connections"] and grid_layers and not high,
                    f"port {entry is not None and ('PIN', net) in entry['connections']}, layers {', '.join(sorted(grid_layers)) or 'none'}")
    loose = []
    for name, c in components.items():
        for pin, (_, use) in masters[c["master"]]["pins"].items():
            if use not in ("POWER", "GROUND"):
                continue
            if not any((inst == "*" or inst == name) and pin == wanted for net in supply_nets
                       for inst, wanted in layout["special"].get(net, {"connections": []})["connections"]):
                loose.append(f"{name}/{pin}")
    checks.item("supply/connected", not loose, f"{len(loose)} supply pins on no supply net" + (f", such as {loose[0]}" if loose else ""))

    # Scan chains
    check_scan(layout, masters, components, settings, checks)

    # Outline, rows and pins of an earlier layout of the level
    if args.same_outline:
        if not Path(args.same_outline).is_file():
            sys.exit(f"check_floorplan: {args.same_outline} is missing, so the outline cannot be compared")
        reference = read_def(args.same_outline)
        checks.item("outline/die", layout["die"] == reference["die"],
                    f"die {layout['die']}, the earlier layout's {reference['die']}")
        checks.item("outline/rows", sorted(layout["rows"]) == sorted(reference["rows"]),
                    f"{len(layout['rows'])} rows, the earlier layout {len(reference['rows'])}")
        moved = sorted(name for name in reference["pins"].keys() | layout["pins"].keys()
                       if reference["pins"].get(name) != layout["pins"].get(name))
        checks.item("outline/pins", not moved,
                    f"{len(moved)} of {len(reference['pins'])} pins differ in net, layer or place"
                    + (f", such as {moved[0]}" if moved else ""))

    print(f"check_floorplan {args.level}: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def masters_row_height(masters):
    return masters["sg13g2_buf_1"]["size"][1]


def check_scan(layout, masters, components, settings, checks):
    nets = layout["nets"]
    net_of = {}
    for net, ends in nets.items():
        for end in ends:
            net_of[end] = net
    flops = {name for name, c in components.items() if "CLK" in masters[c["master"]]["pins"] and "Q" in masters[c["master"]]["pins"]
             and not re.search(r"gcp", c["master"])}
    scan_flops = {name for name in flops if "SCD" in masters[components[name]["master"]]["pins"]}
    exclude = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in settings.get("scan_exclude", [])]
    plain = sorted(name for name in flops - scan_flops if not any(p.match(name) for p in exclude))
    checks.item("scan/flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain ones outside the exclusions"
                + (f", such as {plain[0]}" if plain else ""))

    def outputs(name):
        pins = masters[components[name]["master"]]["pins"]
        return [net_of.get((name, pin)) for pin, (direction, _) in pins.items() if direction == "OUTPUT"]

    out_port = (settings.get("scan_out_port") or ["scan_out"])[0]

    def next_steps(net, seen):
        """Scan inputs and output ports that the net reaches through buffers, inverters and lockup latches."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin.startswith(out_port + "["):
                found.append(("port", pin))
            elif inst in components and pin == "SCD":
                found.append(("flop", inst))
            elif inst in components and PASS_THROUGH.match(components[inst]["master"]) and inst not in seen \
                    and masters[components[inst]["master"]]["pins"].get(pin, ("", ""))[0] == "INPUT":
                seen.add(inst)
                for out in outputs(inst):
                    if out:
                        found += next_steps(out, seen)
        return found

    count = int((settings.get("scan_chains") or ["0"])[0])
    in_port = (settings.get("scan_in_port") or ["scan_in"])[0]
    first_stages = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in settings.get("scan_first_stages", [])]
    on_chains = defaultdict(int)
    lengths = []
    for number in range(count):
        start = layout["pins"].get(f"{in_port}[{number}]", {}).get("net")
        chain, net, ends, problem = [], start, None, None
        while net and len(chain) <= len(scan_flops):
            steps = next_steps(net, set())
            if len(steps) != 1:
                problem = f"after {len(chain)} flops the chain reaches {len(steps)} scan inputs or ports"
                break
            kind, name = steps[0]
            if kind == "port":
                ends = name
                break
            chain.append(name)
            net = net_of.get((name, "Q"))
        for name in chain:
            on_chains[name] += 1
        if not problem and ends != f"{out_port}[{number}]":
            problem = f"the chain ends at {ends or 'no port'}"
        last = chain[-1] if chain else None
        if not problem and last and any(p.match(last) for p in first_stages):
            problem = f"the chain ends on the synchronizer stage {last}"
        checks.item(f"scan/chain{number}", not problem, problem or f"{len(chain)} flops from {in_port}[{number}] to {ends}")
        lengths.append(len(chain))
    missing = sorted(scan_flops - on_chains.keys())
    twice = sorted(name for name, times in on_chains.items() if times > 1)
    checks.item("scan/coverage", not missing and not twice,
                f"{len(missing)} scan flops on no chain, {len(twice)} on several" + (f", such as {(missing + twice)[0]}" if missing or twice else ""))
    if lengths:
        checks.item("scan/balance", max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths)),
                    f"chain lengths {', '.join(map(str, lengths))}")


if __name__ == "__main__":
    sys.exit(main())
