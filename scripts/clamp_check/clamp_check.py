#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_sim"))
import netlist  # noqa: E402

SOUTH_TILES = {f"u_tile_{port}": port - 4 for port in range(4, 8)}
CLAMP_CELL = re.compile(r"^AND2x(2|4|6)_ASAP7_75t_(L|SL)$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SHOWN = 5


def liberty_cells():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    cells = {}
    for vt in ("LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"no {group} {vt} TT Liberty under {lib_dir}")
            opener = gzip.open if found[-1].endswith(".gz") else open
            with opener(found[-1], "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cell = netlist.Module(name)
                for pin, direction in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)",
                                                 text[start:end]):
                    cell.ports.append(pin)
                    cell.direction[pin] = direction
                cells[name] = cell
    return cells


# the tile's pins from the shell that the top is synthesized against
def tile_cell():
    cell = netlist.Module("vwr_tile")
    with open(os.path.join(ROOT, "flow/vwr_top/vwr_tile_stub.sv")) as handle:
        text = handle.read()
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        cell.ports.append(name)
        cell.direction[name] = direction
        if msb:
            cell.width[name] = (int(msb), int(lsb))
    if not cell.ports:
        sys.exit("no pins found in the tile shell")
    return cell


# The isolation input, followed back through buffers and inverters, must start
# at the column's isolation copy. Flops are mapped with D inverted, so QN
# carries the register's value, and the active-low input needs an odd count
# of inverters.
def isolation_source(graph, net):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            return None, inversions
        instance, pin = driver
        master = graph.master(instance)
        if BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
            if INVERTER_CELL.match(master):
                inversions += 1
            net = graph.pins[instance].get("A")
            continue
        if pin != "QN":
            return f"{instance} ({master}.{pin})", inversions
        return instance, inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if "vwr_top" not in modules:
        sys.exit(f"no module vwr_top in {args.netlist}")
    top = modules["vwr_top"]
    library = liberty_cells()
    tile = tile_cell()
    library["vwr_tile"] = tile
    graph = netlist.Graph(top, library)

    problems = []
    details = []

    def fail(group, text):
        problems.append(group)
        if problems.count(group) <= SHOWN:
            details.append(f"FAIL {text}")

    # outputs of the south tiles
    tile_outputs = [bit for pin in tile.ports if tile.direction[pin] == "output"
                    for bit in netlist.port_bits(tile, pin)]
    clamps = {}
    for name, column in SOUTH_TILES.items():
        if name not in top.instances or top.instances[name][0] != "vwr_tile":
            sys.exit(f"no vwr_tile instance {name} in {args.netlist}")
        port = column + 4
        counts = {"link": 0, "phy": 0}
        for bit in tile_outputs:
            side = "phy" if bit.startswith("phy_") else "link"
            group = f"{name} {side}"
            net = graph.pins[name].get(bit)
            if net is None:
                fail(group, f"{name}.{bit} is not connected")
                continue
            loads = graph.loads.get(net, [])
            clamp = loads[0][0] if len(loads) == 1 else None
            if clamp is None or clamp == "port" or loads[0][1] != "A" or not CLAMP_CELL.match(graph.master(clamp)) \
                    or not clamp.startswith(f"u_clamp_{side}_{port}."):
                reached = ", ".join(f"{load} ({graph.master(load) if load != 'port' else 'port'}.{pin})"
                                    for load, pin in loads) or "nothing"
                fail(group, f"{name}.{bit} reaches {reached}, not the A pin of a u_clamp_{side}_{port} AND2 cell")
                continue
            clamps[clamp] = (column, side)
            counts[side] += 1
        print(f"{name}: {len(tile_outputs)} outputs, {counts['link']} into the A pins of "
              f"u_clamp_link_{port}, {counts['phy']} into those of u_clamp_phy_{port}")

    # isolation inputs of the clamps
    masters = {}
    sources = {}
    for clamp, (column, side) in sorted(clamps.items()):
        master = graph.master(clamp)
        masters[master] = masters.get(master, 0) + 1
        register = "isolation_copy" if side == "link" else "phy_copy"
        expected = f"u_power.column[{column}].{register}_reg"
        group = f"u_tile_{column + 4} {side} isolation"
        net = graph.pins[clamp].get("B")
        source, inversions = isolation_source(graph, net) if net is not None else (None, 0)
        if source != expected or inversions % 2 != 1:
            fail(group, f"{clamp}.B comes from {source or 'no register'} through {inversions} inverters, "
                        f"not from {expected} through an odd count")
            continue
        key = (expected, inversions)
        sources[key] = sources.get(key, 0) + 1

    print(f"clamp cells: {len(clamps)} (" + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
    for (register, inversions), count in sorted(sources.items()):
        print(f"{register}: {count} clamps, inverters on the way: {inversions}")

    expected_total = len(SOUTH_TILES) * len(tile_outputs)
    if problems:
        for line in details:
            print(line)
        for group in sorted(set(problems)):
            print(f"FAIL {group}: {problems.count(group)} problems")
        print(f"CLAMP CHECK FAIL: {len(problems)} problems")
        sys.exit(1)
    if len(clamps) != expected_total:
        print(f"CLAMP CHECK FAIL: {len(clamps)} clamp cells for {expected_total} outputs")
        sys.exit(1)
    print(f"CLAMP CHECK PASS: {expected_total} south tile outputs, each into the A pin of its own clamp cell")


if __name__ == "__main__":
    main()
