#!/usr/bin/env python3
# Each AND2 of one clamp is written as the form that free mapping gives: an
# inverter on the tile output ahead of a NOR2 with the isolation signal.
import re
import sys

source, target, clamp = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

cell = re.compile(rf"^(\s*)(AND2x\d_ASAP7_75t_L)\s+\\{clamp}\.(\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*((?:\\\S+ |[^()\\])*?)\s*\)")

enables = set()
count = 0


def split(match):
    global count
    indent, _, name, body = match.groups()
    pins = dict(pin.findall(body))
    if set(pins) != {"A", "B", "Y"}:
        sys.exit(f"{clamp}.{name} has pins {sorted(pins)}")
    enables.add(pins["B"])
    count += 1
    data_n = f"\\{clamp}.data_n_{count} "
    return (f"{indent}INVx1_ASAP7_75t_L \\{clamp}.data_inverter_{count} (.A({pins['A']}), .Y({data_n}));"
            f"{indent}NOR2x1_ASAP7_75t_L \\{clamp}.{name} (.A({data_n}), .B(\\{clamp}.iso_split ), .Y({pins['Y']}));")


text = cell.sub(split, text)
if count == 0:
    sys.exit(f"no AND2 cells of {clamp} in {source}")
if len(enables) != 1:
    sys.exit(f"{clamp} has {len(enables)} isolation nets")
inverter = f"  INVx1_ASAP7_75t_L \\{clamp}.iso_inverter (.A({enables.pop()}), .Y(\\{clamp}.iso_split ));\n"
text = re.sub(r"^endmodule", lambda _: inverter + "endmodule", text, count=1, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{clamp}: {count} AND2 cells split into an inverter and a NOR2")
