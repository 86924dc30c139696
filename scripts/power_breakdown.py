#!/usr/bin/env python3
"""Breakdown of a sign-off run's power by unit and by macro port."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["clock", "sequential", "combinational", "macro", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
KIT_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPAIR = re.compile(r"(rebuffer|split|hold|fanout|input|output|load_slew|max_cap)\d+(_\d+)?$|scan_out_\d+_buffer$")
UNNAMED = re.compile(r"_\d+_$|remap\d+$")
CLOCK_TREE = re.compile(r"clkbuf_|macro_clock_buffer|.*_clock_delay\d*$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


def unit_of(name):
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("FILLER", "ANTENNA", "TAP")):
        return "fill and antenna"
    if UNNAMED.match(name):
        return None
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    base = re.split(r"[\[$]", name)[0]
    return "dump_*" if base.startswith("dump_") else re.sub(r"\d+$", "", base)


def macro_outputs(folder):
    """Output pins of every macro, from the Liberty copies of the power check."""
    outputs = defaultdict(set)
    for path in sorted((folder / "power").glob("macro*.lib")):
        cell = pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)', path.read_text()):
            if match[1] == "cell":
                cell = match[2]
            elif match[1]:
                pin = match[2]
            elif match[3] == "output" and cell and pin:
                outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    """{instance: (cell, output nets, input nets)} of a flat structural netlist."""
    text = read(path)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
    instances = {}
    for match in statement.finditer(text):
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        driven, read_nets = [], []
        for pin, expression in connection.findall(body):
            nets = [word.lstrip("\\").replace(" ", "") for word in net.findall(re.sub(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", "", expression))]
            is_output = pin in KIT_OUTPUTS if cell.startswith("sg13g2_") else pin in outputs.get(cell, ())
            (driven if is_output else read_nets).extend(nets)
        instances[name] = (cell, driven, read_nets)
    if not instances:
        raise Failure(f"{path}: no instance found")
    return instances


def assign_unnamed(instances, unit):
    """Units of the registers that each unnamed cell feeds, through other unnamed cells and repair buffers."""
    loads = defaultdict(list)
    for name, (_, _, read_nets) in instances.items():
        for net in read_nets:
            loads[net].append(name)
    found = {}

    def reach(name):
        if name in found:
            return found[name]
        found[name] = set()
        units = set()
        for net in instances[name][1]:
            for load in loads[net]:
                owner = unit(load)
                units |= reach(load) if owner in (None, "repair buffers") else {owner}
        found[name] = units
        return units

    return {name: reach(name) for name in instances if unit(name) is None}


def breakdown(folder, netlist_path, threshold):
    report = json.loads(read(folder / "report.json"))
    figures = report.get("figures", {})
    for key in ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in FIGURES]:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{folder / 'report.json'}: figure {key} missing")

    clocks = read(folder / "power" / "clocks.log")
    group_of = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks, re.M))
    periods = [(int(count), number(period, "clocks.log") * 1e9) for period, count in re.findall(r"^CLOCK \S+ (\S+) (\d+)$", clocks, re.M)]
    if not periods:
        raise Failure(f"{folder / 'power' / 'clocks.log'}: no CLOCK line")
    period_ns = max(periods)[1]
    cycles = figures["workload_ns"] / period_ns

    rows = []
    lines = read(folder / "power" / "instances.tsv").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{folder / 'power' / 'instances.tsv'}: unexpected header")
    for count, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            raise Failure(f"instances.tsv line {count}: {len(words)} columns, expected 6")
        rows.append((words[0], words[1], number(words[5], f"instances.tsv line {count}") * 1e3))

    activity = {}
    for count, line in enumerate(read(folder / "activity" / "activity.tcl").splitlines(), 1):
        if line.startswith("set "):
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"activity.tcl line {count}: cannot parse {line[:60]!r}")
            activity[match[1].replace("\\", "")] = (number(match[2], f"activity.tcl line {count}"), number(match[3], f"activity.tcl line {count}"))

    # The timer's groups count macros as registers, and hardened blocks have
    # no power of their own rows: the sign-off adds their runs' power.
    macros = [(name, cell, mw) for name, cell, mw in rows if not cell.startswith("sg13g2_")]
    group_of |= {name: "macro" for name, _, _ in macros}
    hardened = [name for name, cell, mw in macros if mw == 0]
    added = figures["macro_power_mw"] - sum(mw for _, _, mw in macros)
    power = {name: mw for name, _, mw in rows}
    for name in hardened:
        power[name] += added / len(hardened)
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Failure(f"instances add up to {total:.3f} mW, the report says {figures['power_mw']:.3f} mW")

    instances = read_netlist(netlist_path, macro_outputs(folder))
    cell_of = {name: cell for name, cell, _ in rows}
    feeds = assign_unnamed(instances, unit_of)
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, cell, _ in rows:
        group = group_of.get(name, "combinational")
        owners = sorted(feeds.get(name, ())) if unit_of(name) is None else [unit_of(name)]
        owners = owners or ["unnamed logic, to ports"]
        for owner in owners:
            units[owner][group] += power[name] / len(owners)
            counts[owner] += 1 / len(owners)
    missing = [name for name in feeds if name not in cell_of]
    if missing:
        raise Failure(f"{netlist_path}: {len(missing)} cells not in instances.tsv, such as {missing[0]}")

    print(f"{report.get('name')}: {figures['workload_ns']:.1f} ns window, {cycles:.1f} cycles of {period_ns:.3f} ns")
    print("\nfigure                mW")
    for part in FIGURES:
        print(f"{part + '_power_mw':<22}{figures[part + '_power_mw']:8.3f}")
    print(f"{'power_mw':<22}{figures['power_mw']:8.3f}")

    print(f"\n{'unit':<28}{'cells':>7}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'total':>10}")
    for owner, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{owner:<28}{counts[owner]:7.0f}" + "".join(f"{parts[group]:15.3f}" for group in GROUPS) + f"{sum(parts.values()):10.3f}")

    print(f"\n{'macro port':<44}{'MEN duty':>9}{'enabled':>9}{'REN duty':>9}{'WEN duty':>9}{'macro mW':>10}")
    for name, cell, _ in sorted(macros):
        ports = sorted({pin[len(name) + 1] for pin in activity if pin.startswith(name + ".") and pin.endswith("_MEN") and "BIST" not in pin})
        for index, port in enumerate(ports):
            duty = {enable: activity.get(f"{name}.{port}_{enable}", (0, None))[1] for enable in ("MEN", "REN", "WEN")}
            if duty["MEN"] is None:
                raise Failure(f"activity.tcl: no activity for {name}.{port}_MEN")
            shown = {enable: "-" if value is None else f"{value:.4f}" for enable, value in duty.items()}
            print(f"{name + ' ' + port:<44}{shown['MEN']:>9}{duty['MEN'] * cycles:9.0f}{shown['REN']:>9}{shown['WEN']:>9}"
                  + (f"{power[name]:10.3f}" if index == 0 else ""))
        if not ports:
            print(f"{name + ' (' + cell + ')':<44}{'':>36}{power[name]:10.3f}")

    # Banks whose outputs seldom change, and the share of edges their clock pins see
    banks = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    still = []
    for name, cell, _ in rows:
        if group_of.get(name) != "sequential" or name in hardened:
            continue
        toggles = activity.get(name + ".Q", (None,))[0]
        edges = activity.get(name + ".CLK", (None,))[0]
        if toggles is None or edges is None:
            raise Failure(f"activity.tcl: no activity for {name}.Q or .CLK")
        bank = banks[re.sub(r"\[\d+\]", "", name.split("$")[0])]
        bank[0] += 1
        bank[1] += toggles * period_ns * 1e-9
        bank[2] += edges * period_ns * 1e-9 / 2
        bank[3] += power[name]
        if toggles == 0 and activity.get(name + ".D", (1,))[0] == 0 and edges * period_ns * 1e-9 > 1.98:
            still.append(power[name] * 1e3)
    if still:
        print(f"\n{len(still)} registers on a free-running clock never change; median {sorted(still)[len(still) // 2]:.2f} uW each")
    print(f"\n{'bank of 4 or more, output toggles under ' + str(threshold) + ' a cycle':<52}{'flops':>6}{'toggles':>9}{'clocked':>9}{'mW':>9}")
    holding = [(name, bank) for name, bank in banks.items() if bank[1] / bank[0] < threshold and bank[0] >= 4]
    for name, (flops, toggles, clocked, milliwatts) in sorted(holding, key=lambda item: -item[1][3]):
        print(f"{name:<52}{flops:6d}{toggles / flops:9.4f}{clocked / flops:9.3f}{milliwatts:9.3f}")
    free = [bank for _, bank in holding if bank[2] / bank[0] > 0.99]
    print(f"{'all of them, on a free-running clock':<52}{sum(bank[0] for bank in free):6d}{'':>18}{sum(bank[3] for bank in free):9.3f}")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/radiometer_slice_512")
    parser.add_argument("--netlist", type=Path, help="final netlist; default: 6_final.v beside the run's DEF")
    parser.add_argument("--holding", type=float, default=0.05, help="output toggles a cycle below which a bank counts as holding")
    arguments = parser.parse_args()
    try:
        netlist = arguments.netlist
        if netlist is None:
            report = json.loads(read(arguments.run / "report.json"))
            definitions = [path for path in report.get("inputs", {}) if path.endswith("6_final.def")]
            if not definitions:
                raise Failure(f"{arguments.run / 'report.json'}: names no final DEF; give --netlist")
            netlist = Path(definitions[0]).with_suffix(".v")
        breakdown(arguments.run, netlist, arguments.holding)
    except (Failure, json.JSONDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")


if __name__ == "__main__":
    main()
