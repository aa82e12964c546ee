#!/usr/bin/env python3
# Each bit of a synthesized clamp is an AND2 cell with the tile output on A,
# and one inverter of the clamp drives every B. Each AND2 is replaced by a
# wire from A to Y and the inverter is dropped, as if the clamp had been left
# out.
import re
import sys

source, target, clamp = sys.argv[1:4]
text = open(source).read()

cell = re.compile(rf"^  (\w+) \\{clamp}\.(\S+)\s+\((.*?)\n  \);\n", re.S | re.M)
pin = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")

cells = {}
for match in cell.finditer(text):
    cells[match.group(2)] = (match.group(1), dict(pin.findall(match.group(3))))
if not cells:
    sys.exit(f"no cells of {clamp} in {source}")

wires = []
inverters = 0
for kind, pins in cells.values():
    if kind.startswith("AND2"):
        wires.append(f"  assign {pins['Y']} = {pins['A']};\n")
    elif kind.startswith("INV"):
        inverters += 1
    else:
        sys.exit(f"{clamp} holds a {kind}, which this edit does not know")
if inverters != 1:
    sys.exit(f"{clamp} has {inverters} inverters, not one")

text = cell.sub("", text)
text = text.replace("\nendmodule", "\n" + "".join(wires) + "endmodule", 1)
open(target, "w").write(text)
print(f"{clamp}: {len(wires)} bits replaced by wires")
