# Held nets of the metal-only ECO, as special wiring
#
# The router moves routed wires of other nets to make way for new ones, so
# for the ECO's own route every net that the ECO does not change becomes a
# special net with its exact shapes, which no router moves. The changed nets
# lose their wire and are routed alone. Runs in OpenROAD's Python:
#   openroad -python -exit hold_nets.py  (with the variables below in the environment)

import os
import re
import sys

import odb
from openroad import Design, Tech

lefs = os.environ["HOLD_LEFS"].split()
def_in = os.environ["HOLD_DEF_IN"]
def_out = os.environ["HOLD_DEF_OUT"]
changed_file = os.environ["HOLD_CHANGED_NETS"]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_in)
block = design.getBlock()

with open(changed_file) as stream:
    changed = {line.strip() for line in stream if line.strip()}
names = {net.getName() for net in block.getNets()}
missing = sorted(name for name in changed if name not in names)
if missing:
    sys.exit(f"hold_nets: changed nets not in the layout: {' '.join(missing)}")

# Metal patches of regular wiring ('( x y ) RECT ( dx1 dy1 dx2 dy2 )'),
# which the path iterator leaves out, read from the DEF itself
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
with open(def_in) as stream:
    inside = False
    name = None
    for line in stream:
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            inside = False
        elif inside:
            if line.lstrip().startswith("- "):
                name = words[1]
            for layer, x, y, x1, y1, x2, y2 in PATCH.findall(line):
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

held = 0
cleared = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    if net.getName() in changed:
        odb.dbWire_destroy(wire)
        cleared += 1
        continue

    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

print(f"hold_nets: {held} nets held with {shapes} shapes, {sum(len(v) for v in patches.values())} patches read, "
      f"{cleared} changed nets cleared for routing")
odb.write_def(block, def_out)
