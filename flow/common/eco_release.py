# Destroys the wires of every net near a cell of the ECO stage's edited
# database: the nets of the cells within the reach of its outline, and the
# nets whose wires pass within that reach. The detailed router stops on a
# pin whose access points other nets' kept wires cover (DRT-1231), and on
# the routed tile those were wires that merely passed over the flop.
#
#   openroad -python -exit flow/common/eco_release.py DATABASE PIN REACH_UM
import sys

import odb

path, pin_name, reach_um = sys.argv[-3:]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

inst_name = pin_name.split("/")[0]
inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
if inst is None:
    sys.exit(f"eco release: no instance for the pin {pin_name}")
reach = int(round(float(reach_um) * block.getDbUnitsPerMicron()))
box = inst.getBBox()
x0, y0 = box.xMin() - reach, box.yMin() - reach
x1, y1 = box.xMax() + reach, box.yMax() + reach


def near(shape):
    return not (shape.xMax() < x0 or shape.xMin() > x1 or shape.yMax() < y0 or shape.yMin() > y1)


def passes_near(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            if near(piece.shape):
                return True
    return False


released = set()
for other in block.getInsts():
    if not near(other.getBBox()):
        continue
    for iterm in other.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and net.getWire() is not None:
            released.add(net.getName())
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in released:
        continue
    if passes_near(net.getWire()):
        released.add(net.getName())

for name in sorted(released):
    odb.dbWire_destroy(block.findNet(name).getWire())
odb.write_db(db, path)
print(f"eco release: {len(released)} nets near {pin_name} (within {reach_um} um) lose their wires")
