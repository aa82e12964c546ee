#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TIMEOUT = 600

VT_OF_FLAVOUR = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CLAMPS = [f"u_clamp_{kind}_{port}" for kind in ("link", "phy") for port in range(4, 8)]
SOUTH_TILES = [f"u_tile_{port}" for port in range(4, 8)]
UNCLAMPED = "unclamped"

# ASAP7 integrated clock gate, from the statetable of its Liberty cell: the
# latch is open while CLK is low and holds ENA | SE, and GCLK is CLK & IQ.
ICG_MODEL = """module {name}(GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")
INSTANCE = re.compile(r"^\s*(?!(?:assign|wire|input|output)\b)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*"
                      r"\((.*?)\);", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign (\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?) = (\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?) ?;", re.M)
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ |[^()\\])*)\)")


class CheckFailed(Exception):
    pass


def step(name, command, log, env=None, show_tail=True):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{name} timed out after {TIMEOUT} s, see {log}")
    print(f"{name}: {time.monotonic() - start:.1f} s", flush=True)
    if result.returncode != 0:
        if show_tail:
            with open(log) as handle:
                sys.stdout.write("".join(handle.readlines()[-20:]))
        raise CheckFailed(f"{name} exited with {result.returncode}, see {log}")


def need_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckFailed("missing tools: " + " ".join(missing))


def convert_rtl(rtl, work):
    env = dict(os.environ, XSIM_RTL=rtl, XSIM_OUT=work)
    step("rtl conversion", ["yosys", "-q", "-l", f"{work}/convert.log", "-c",
                            f"{HERE}/convert.tcl"], f"{work}/convert.out", env)


def simulate(name, top, sources, work, verdict):
    step(f"{name} compile", ["iverilog", "-g2012", "-I", HERE, "-I", work, "-o",
                             f"{work}/{name}.vvp", "-s", top] + sources, f"{work}/{name}_compile.log")
    log = f"{work}/{name}.log"
    failure = None
    try:
        step(f"{name} simulation", ["vvp", "-n", f"{work}/{name}.vvp"], log, show_tail=False)
    except CheckFailed as error:
        failure = error
    summary = None
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                if line.startswith(("FAIL", "summary", "reset ends", "south row", "config", "traffic")):
                    sys.stdout.write(line)
                if line.startswith("summary: "):
                    summary = line.removeprefix("summary: ").strip()
    if summary is None:
        raise failure or CheckFailed(f"the bench ended without its summary, see {log}")
    if not summary.startswith(verdict):
        raise CheckFailed(summary)
    if failure is not None:
        raise failure


# reset

def reset_check(args):
    need_tools("yosys", "iverilog", "vvp")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    convert_rtl(os.path.abspath(args.rtl), work)
    simulate("reset", "reset_tb", [f"{HERE}/reset_tb.sv", f"{work}/vwr_top.v", f"{work}/vwr_tile.v"],
             work, "reset check passed")


# isolation

def liberty_file(flavour, group, work):
    vt = VT_OF_FLAVOUR[flavour]
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
    if not found:
        raise CheckFailed(f"no {group} {vt} TT Liberty under {lib_dir}")
    source = found[-1]
    target = os.path.join(work, "lib", os.path.basename(source).removesuffix(".gz"))
    if not os.path.exists(target):
        os.makedirs(os.path.dirname(target), exist_ok=True)
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rb") as reader, open(target + ".part", "wb") as writer:
            shutil.copyfileobj(reader, writer)
        os.replace(target + ".part", target)
    return target


def module_ports(text):
    ports = {}
    for match in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        outputs = set()
        for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\boutput\b)", match.group(2), re.S):
            names = re.sub(r"\[[^\]]*\]|\b(?:wire|reg|logic)\b", " ", declaration.group(1))
            outputs.update(name for name in re.split(r"[\s,]+", names) if name)
        ports[match.group(1)] = outputs
    return ports


def cell_models(used, netlist, work):
    flavours = set()
    for cell in used:
        suffix = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
        if suffix is None:
            raise CheckFailed(f"cell {cell} is not an ASAP7 standard cell")
        flavours.add(suffix.group(1))

    # Yosys writes every cell that has a function, and the clock gates, whose
    # Liberty uses a statetable, are written here from that table.
    libraries = [liberty_file(flavour, group, work) for flavour in sorted(flavours) for group in LIBRARY_GROUPS]
    script = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    step("cell models", ["yosys", "-q", "-p", f"{script}; write_verilog -noattr {work}/cells.v"],
         f"{work}/cells.log")

    with open(f"{work}/cells.v") as handle:
        text = handle.read()
    for cell in sorted(used):
        if cell.startswith("ICG") and f"module {cell}(" not in text:
            sequential = [library for library in libraries if "_SEQ_" in library]
            if not any(re.search(rf"cell \({cell}\) \{{\s*area : [\d.]+;\s*clock_gating_integrated_cell : "
                                 r"latch_posedge_precontrol;", open(library).read()) for library in sequential):
                raise CheckFailed(f"{cell} is not a latch_posedge_precontrol clock gate")
            text += "\n" + ICG_MODEL.format(name=cell)

    # taps, fillers and decaps have no signal pins and need only a name
    for cell in sorted(used):
        if f"module {cell}(" not in text:
            instances = re.findall(rf"^\s*{cell}\s+\S+\s*\((.*?)\);", netlist, re.S | re.M)
            if instances and not any(body.strip() for body in instances):
                text += f"\nmodule {cell}();\nendmodule\n"
    with open(f"{work}/cells.v", "w") as handle:
        handle.write(text)

    ports = module_ports(text)
    missing = sorted(used - set(ports))
    if missing:
        raise CheckFailed("no simulation model for " + " ".join(missing))
    return ports


def base_name(token):
    return token if token.startswith("\\") else token.split("[")[0]


def probe_reference(token):
    return f"dut.{token} " if token.startswith("\\") else f"dut.{token}"


def clamp_probes(text, cell_outputs, tile_outputs, work, problems):
    top = re.search(r"^module vwr_top\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if top is None:
        raise CheckFailed("the netlist holds no module vwr_top")
    port_outputs = set(re.findall(r"^\s*output (?:\[[^\]]+\] )?(\w+);", top.group(2), re.M))

    # Repair puts buffers of its own, outside the clamps' hierarchy, between
    # a clamp's inverter and its gate. A buffer whose input a clamp drives
    # counts as part of that clamp, through chains of such buffers.
    instances = []
    owner_of = {}
    for match in INSTANCE.finditer(top.group(2)):
        cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        clamp = re.match(r"\\(u_clamp_\w+)\.", instance)
        instances.append((cell, instance, body, clamp.group(1) if clamp else None))
        outputs = tile_outputs if cell.startswith("vwr_tile") else cell_outputs.get(cell, set())
        if clamp:
            for pin, expression in PIN.findall(body):
                if pin in outputs:
                    for token in TOKEN.findall(expression):
                        owner_of[token.strip()] = clamp.group(1)
    buffers = []
    for cell, instance, body, clamp in instances:
        if clamp is None and cell.startswith("BUF"):
            pins = dict(PIN.findall(body))
            if "A" in pins and "Y" in pins:
                buffers.append((instance, pins["A"].strip(), pins["Y"].strip()))
    absorbed = {}
    changed = True
    while changed:
        changed = False
        for instance, net_in, net_out in buffers:
            if instance not in absorbed and net_in in owner_of:
                absorbed[instance] = owner_of[net_in]
                owner_of[net_out] = owner_of[net_in]
                changed = True

    # drivers and readers of every net; a reader outside the clamps is None
    driver = {}
    readers = {}
    for cell, instance, body, clamp in instances:
        clamp = clamp or absorbed.get(instance)
        outputs = tile_outputs if cell.startswith("vwr_tile") else cell_outputs.get(cell, set())
        for pin, expression in PIN.findall(body):
            for token in TOKEN.findall(expression):
                token = token.strip()
                if pin not in outputs:
                    readers.setdefault(token, set()).add(clamp)
                    readers.setdefault(base_name(token), set()).add(clamp)
                elif clamp:
                    driver[token] = clamp
                elif instance in SOUTH_TILES:
                    driver[token] = UNCLAMPED

    # wires carry their driver on
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(top.group(2))}
    for right in aliases.values():
        readers.setdefault(right, set()).add(None)
        readers.setdefault(base_name(right), set()).add(None)
    for left in aliases:
        net, seen = left, set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        if net in driver:
            driver[left] = driver[net]

    # A clamp output is a net read outside its own clamp or a port of the top.
    # The inverters inside a clamp only feed its gates and are left out. A
    # south tile output that reaches anything but a clamp is probed as well.
    probes = []
    for token, owner in sorted(driver.items(), key=lambda item: (item[1], item[0])):
        base = base_name(token)
        read_by = readers.get(token, set()) | readers.get(base, set())
        outside = {None} & read_by if owner == UNCLAMPED else read_by - {owner}
        if base in port_outputs or outside:
            probes.append((owner, token))

    for clamp in CLAMPS:
        count = sum(1 for owner, _ in probes if owner == clamp)
        print(f"{clamp}: {count} outputs probed")
        if count == 0:
            problems.append(f"{clamp} has no outputs in the netlist")
    unclamped = sum(1 for owner, _ in probes if owner == UNCLAMPED)
    if unclamped:
        print(f"{UNCLAMPED}: {unclamped} nets probed")
        problems.append(f"{unclamped} nets carry south tile outputs past no clamp")
    if not probes:
        raise CheckFailed("no clamp outputs found in the netlist")

    lines = [f"// generated by scripts/xsim/xsim.py from {os.path.basename(work)}/vwr_top.v, do not edit",
             f"localparam int CLAMP_NETS = {len(probes)};",
             "wire [CLAMP_NETS-1:0] clamp_net;"]
    for index, (owner, token) in enumerate(probes):
        lines.append(f"assign clamp_net[{index}] = ^{probe_reference(token)};")
    lines.append("function automatic string clamp_net_name(input int index);")
    lines.append("  case (index)")
    for index, (owner, token) in enumerate(probes):
        place = "south net without a clamp" if owner == UNCLAMPED else f"{owner} output"
        lines.append(f'    {index}: clamp_net_name = "{place} {token.lstrip(chr(92))}";')
    lines.append('    default: clamp_net_name = "";')
    lines.append("  endcase")
    lines.append("endfunction")
    with open(f"{work}/iso_probes.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def iso_check(args):
    need_tools("yosys", "iverilog", "vvp")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        raise CheckFailed(f"no netlist at {netlist}")

    # The flow rewrites its netlist, so the run works from a copy taken now.
    shutil.copyfile(netlist, f"{work}/vwr_top.v")
    with open(f"{work}/vwr_top.v") as handle:
        text = handle.read()

    # south tiles by the unpowered stub
    for tile in SOUTH_TILES:
        text, count = re.subn(rf"^(\s*)vwr_tile(\s+{tile}\s*\()", r"\1vwr_tile_unpowered\2", text, flags=re.M)
        if count != 1:
            raise CheckFailed(f"found {count} instances {tile} of vwr_tile in the netlist")
    with open(f"{work}/vwr_top_dark.v", "w") as handle:
        handle.write(text)

    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    cell_outputs = cell_models(used, text, work)
    with open(f"{HERE}/tile_unpowered.v") as handle:
        tile_outputs = module_ports(handle.read())["vwr_tile_unpowered"]

    problems = []
    clamp_probes(text, cell_outputs, tile_outputs, work, problems)

    os.makedirs(f"{work}/rtl", exist_ok=True)
    convert_rtl(os.path.join(ROOT, "rtl"), f"{work}/rtl")
    try:
        simulate("iso", "iso_tb", [f"{HERE}/iso_tb.sv", f"{work}/vwr_top_dark.v", f"{work}/cells.v",
                                   f"{HERE}/tile_unpowered.v", f"{work}/rtl/vwr_tile.v"],
                 work, "isolation check passed")
    except CheckFailed as failure:
        problems.append(str(failure))
    if problems:
        raise CheckFailed("; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    reset = commands.add_parser("reset")
    reset.add_argument("--rtl", default="rtl")
    reset.add_argument("--work", required=True)
    iso = commands.add_parser("iso")
    iso.add_argument("--netlist", required=True)
    iso.add_argument("--work", required=True)
    args = parser.parse_args()

    label = {"reset": "XSIM RESET", "iso": "XSIM ISO"}[args.check]
    start = time.monotonic()
    try:
        reset_check(args) if args.check == "reset" else iso_check(args)
    except CheckFailed as failure:
        print(f"{label} FAIL: {failure} ({time.monotonic() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"{label} FAIL: the check crashed: {error!r}")
        return 1
    print(f"{label} PASS ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
