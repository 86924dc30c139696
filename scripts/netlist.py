"""Small reader for flat structural Verilog netlists and LEF pin directions."""

import os
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def expand_bus(declaration_range, name):
    match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", declaration_range or "")
    if not match:
        return [name]
    high = int(match.group(1))
    low = int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def net_bits(expression, widths):
    """Bit-level net names of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, widths))
        return bits
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        return [f"const_{digit}" for digit in digits.zfill(int(constant.group(1)))]
    select = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
    if select:
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    single = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*\]$", expression)
    if single:
        return [f"{clean(single.group(1))}[{single.group(2)}]"]
    name = clean(expression)
    if name in widths:
        return widths[name]
    return [name]


def read_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for body in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule", text, flags=re.S):
        module = Module(clean(body.group(1)))
        content = body.group(2)
        widths = {}
        statements = split_top(content, ";")
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                for name in split_top(declaration.group(3)):
                    name = clean(name)
                    if not name:
                        continue
                    bits = expand_bus(declaration.group(2), name)
                    widths[name] = bits
                    if kind != "wire":
                        for bit in bits:
                            module.ports[bit] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                left = net_bits(assign.group(1), widths)
                right = net_bits(assign.group(2), widths)
                module.assigns.extend(zip(left, right))
                continue
            instance = re.match(r"(" + IDENTIFIER + r")\s*(#\s*\(.*?\))?\s*(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
            if instance:
                pins = {}
                for connection in split_top(instance.group(4)):
                    pin = re.match(r"\s*\.(" + IDENTIFIER + r")\s*\((.*)\)\s*$", connection, flags=re.S)
                    if pin:
                        pins[clean(pin.group(1))] = net_bits(pin.group(2), widths)
                module.instances.append(Instance(clean(instance.group(1)), clean(instance.group(3)), pins))
        modules[module.name] = module
    return modules


def read_lef_directions(paths):
    """Pin directions of every macro in the given LEF files: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(os.path.expandvars(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_rtl_directions(path, module):
    """Port directions of an RTL module, by bit, from its ANSI port list."""
    text = strip_comments(open(path).read())
    header = re.search(r"\bmodule\s+" + module + r"\b.*?\((.*?)\);", text, flags=re.S)
    directions = {}
    parameters = {"SLICE_SCAN_CHAINS": 4, "BEAT_BITS": 48, "CHANNEL_BITS": 8, "DUMP_BITS": 96, "SCAN_CHAINS": 21}
    for line in header.group(1).split(","):
        match = re.search(r"(input|output)\s+logic\s*(\[([^\]:]+):([^\]]+)\])?\s*(\w+)", line)
        if not match:
            continue
        name = match.group(5)
        if match.group(2):
            high = eval(match.group(3), {}, parameters)
            low = eval(match.group(4), {}, parameters)
            for bit in range(low, high + 1):
                directions[f"{name}[{bit}]"] = match.group(1)
        else:
            directions[name] = match.group(1)
    return directions
