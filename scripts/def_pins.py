"""Outline, pins and layer blockages of a DEF, read from its header sections only."""

import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.outline = []
        self.pins = {}
        self.blockages = []

    def um(self, value):
        return value / self.units

    def box(self):
        xs = [x for x, _ in self.outline]
        ys = [y for _, y in self.outline]
        return min(xs), min(ys), max(xs), max(ys)


def _statements(lines):
    statement = []
    for line in lines:
        line = line.split("#", 1)[0]
        if not statement and line.split()[:1] == ["END"]:
            yield line.strip()
            continue
        if statement or line.strip():
            statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).strip()
            statement = []
    if statement:
        raise DefError("statement without its closing semicolon: " + " ".join(statement)[:80])


def _pin(statement):
    words = statement.rstrip(";").split("+")
    head = words[0].split()
    if len(head) != 2 or head[0] != "-":
        raise DefError("pin not understood: " + statement[:80])
    pin = Pin(head[1], "INPUT", "SIGNAL")
    layer = None
    rect = None
    for word in words[1:]:
        fields = word.split()
        if not fields:
            continue
        key = fields[0]
        if key == "DIRECTION":
            pin.direction = fields[1]
        elif key == "USE":
            pin.use = fields[1]
        elif key in ("NET", "SPECIAL", "PORT"):
            continue
        elif key == "LAYER":
            points = re.findall(POINT, word)
            if len(points) != 2 or "MASK" in fields or "SPACING" in fields or "DESIGNRULEWIDTH" in fields:
                raise DefError(f"pin {pin.name}: layer shape not understood: {word.strip()}")
            layer = fields[1]
            rect = [tuple(map(int, point)) for point in points]
        elif key in ("PLACED", "FIXED", "COVER"):
            points = re.findall(POINT, word)
            if len(points) != 1 or layer is None or len(fields) < 5:
                raise DefError(f"pin {pin.name}: placement not understood: {word.strip()}")
            orient = fields[-1]
            if orient not in ORIENTATIONS:
                raise DefError(f"pin {pin.name}: orientation {orient}")
            origin = tuple(map(int, points[0]))
            corners = [ORIENTATIONS[orient](*point) for point in rect]
            xs = [origin[0] + x for x, _ in corners]
            ys = [origin[1] + y for _, y in corners]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            layer = None
        else:
            raise DefError(f"pin {pin.name}: {key} not understood")
    if layer is not None:
        raise DefError(f"pin {pin.name}: a shape has no placement")
    return pin


def read(path):
    """Reads the DEF up to the end of its blockages; nets and cells are not read."""
    design = Design()
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for statement in _statements(lines):
            words = statement.rstrip(";").split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [tuple(map(int, point)) for point in re.findall(POINT, statement)]
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    design.outline = points
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                if words[1] == "BLOCKAGES":
                    break
                section = None
                continue
            if section == "PINS":
                pin = _pin(statement)
                design.pins[pin.name] = pin
            elif section == "BLOCKAGES":
                if words[1] == "LAYER":
                    points = re.findall(POINT, statement)
                    if "POLYGON" in words or len(points) % 2:
                        raise DefError("blockage not understood: " + statement[:80])
                    for first, second in zip(points[0::2], points[1::2]):
                        x0, y0 = map(int, first)
                        x1, y1 = map(int, second)
                        design.blockages.append((words[2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if design.units is None or not design.outline or design.name is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not design.pins:
        raise DefError(f"{path}: no pins")
    return design


def read_layers(tech_lef):
    """(name, type, spacing in um) of every layer of a technology LEF, bottom up."""
    # A layer with a spacing table gets its pitch less its width.
    layers = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1]}
            elif current is not None and words[0] in ("TYPE", "SPACING", "PITCH", "WIDTH") and len(words) == 2:
                current.setdefault(words[0], words[1])
            elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                spacing = current.get("SPACING")
                if spacing is None and "PITCH" in current and "WIDTH" in current:
                    spacing = float(current["PITCH"]) - float(current["WIDTH"])
                layers.append((current["name"], current.get("TYPE"), None if spacing is None else float(spacing)))
                current = None
    if not layers:
        raise DefError(f"{tech_lef}: no layers")
    return layers


def read_port_loads(path, ports):
    """(instance, pin, master) that each of the given ports' nets reaches, read from COMPONENTS and NETS."""
    masters = {}
    loads = {}
    section = None
    with open(path) as handle:
        for statement in _statements(handle):
            words = statement.rstrip(";").split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END":
                if section == "NETS":
                    break
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS" and words[0] == "-":
                head = statement.split("+", 1)[0]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                pins = [pin for owner, pin in pairs if owner == "PIN" and pin in ports]
                for port in pins:
                    loads[port] = [(owner, pin, masters.get(owner)) for owner, pin in pairs if owner != "PIN"]
    for port, entries in loads.items():
        unknown = [owner for owner, _, master in entries if master is None]
        if unknown:
            raise DefError(f"net of {port} reaches {unknown[0]}, which is no component")
    return loads


def read_antenna_areas(lef_files):
    """{(master, pin): (gate area, diffusion area)} in um2 from the LEFs' pin antenna statements,
    and the set of masters that the LEFs define."""
    areas = {}
    masters = set()
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master, pin = words[1], None
                    masters.add(master)
                elif words[0] == "PIN" and master and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    gate, diffusion = areas.get((master, pin), (0.0, 0.0))
                    value = float(words[1])
                    if words[0] == "ANTENNAGATEAREA":
                        gate = max(gate, value)
                    else:
                        diffusion = max(diffusion, value)
                    areas[(master, pin)] = (gate, diffusion)
    return areas, masters
