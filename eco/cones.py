#!/usr/bin/env python3
# ==================================================================
#  cones.py  Fan-in cones of changed registers, as odb edits
# ==================================================================

import argparse
import fnmatch
import glob
import gzip
import hashlib
import re
import sys
import threading
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="netlist written from the routed database")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or globs")
parser.add_argument("--registers", required=True, nargs="+", help="globs of the registers whose input changes")
parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
parser.add_argument("--edits", required=True, help="Tcl edit list to write")
parser.add_argument("--summary", required=True, help="summary to write")
args = parser.parse_args()


def fail(message):
    print(f"CONES FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------
#  Liberty pin directions
# ------------------------------------------------------------------

directions = defaultdict(dict)
files = sorted({name for pattern in args.liberty for name in glob.glob(pattern)})
if not files:
    fail("no Liberty file found")
for name in files:
    opener = gzip.open if name.endswith(".gz") else open
    with opener(name, "rt") as source:
        text = source.read()
    cell = pin = None
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|'
                             r'\bdirection\s*:\s*"?(\w+)"?', text):
        if match.group(1):
            cell, pin = match.group(1), None
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin:
            directions[cell][pin] = match.group(3)


def pin_direction(master, pin):
    return directions[master].get(pin.split("[")[0])


# ------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------

# Escaped Verilog names keep their brackets as part of the name, which
# the database spells with a backslash; a bit of a vector does not.
def db_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index("module"):]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)", connections):
            value = pin.group(2)
            if not value:
                continue
            if value.startswith("{"):
                bits = re.findall(r"\\\S+|[^{},\s]+", value)
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = value
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this script does not follow")
    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
    for name, (master, pins) in cells.items():
        if master not in directions and pins:
            fail(f"{path}: no Liberty for {master}")
        for pin, net in pins.items():
            if pin_direction(master, pin) == "output":
                drivers[net] = ("cell", name, pin)
    return ports, cells, drivers


layout = read_netlist(args.layout)
patched = read_netlist(args.patched)


# ------------------------------------------------------------------
#  Structural keys
# ------------------------------------------------------------------

# A net's key is its function written as a tree down to registers,
# ports, macro pins and ties. Drive strength and threshold voltage are
# left out, buffers are transparent, and the inputs of symmetric gates
# are sorted, since repair resizes, buffers and swaps like pins.
def function(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    base = re.sub(r"x\d*(p\d+)?f?$", "", base)
    if base == "CKINVDC":
        return "INV"
    if base.startswith("HB"):
        return "BUF"
    return base


SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|MAJ)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def is_register(master):
    return function(master) in ("DFFHQN", "SDFH", "DFFHQ", "DFFLQN", "DFFLQ", "SDFL")


def register_name(name):
    return db_name(name).split("$")[0]


def sequential(master):
    return is_register(master) or master.startswith("fake") or function(master) in ("ICG", "TIEHI", "TIELO")


def make_keys(netlist, renames):
    ports, cells, drivers = netlist
    memo = {}

    def key(net):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            result = ("undriven", net)
        elif driver[0] == "port":
            result = ("port", net)
        else:
            _, name, out_pin = driver
            master, pins = cells[name]
            kind = function(master)
            if is_register(master):
                if name.startswith("\\"):
                    result = ("register", renames.get(register_name(name), register_name(name)), out_pin)
                else:
                    result = ("unnamed", db_name(name), out_pin)
            elif master.startswith("fake"):
                result = ("macro", db_name(name), out_pin)
            elif kind in ("TIEHI", "TIELO"):
                result = (kind,)
            elif kind == "ICG":
                result = ("gate", db_name(name))
            elif kind == "BUF":
                memo[net] = key(pins["A"])
                return memo[net]
            else:
                inputs = [(pin, key(pin_net)) for pin, pin_net in sorted(pins.items())
                          if pin_direction(master, pin) == "input"]
                if SYMMETRIC.match(kind):
                    inputs = sorted(value for _, value in inputs)
                elif GROUPED.match(kind):
                    groups = defaultdict(list)
                    for pin, value in inputs:
                        groups[pin[0]].append(value)
                    inputs = [(group, sorted(values)) for group, values in sorted(groups.items())]
                result = (kind, out_pin, tuple(map(repr, inputs)))
        result = hashlib.sha1(repr(result).encode()).hexdigest()
        memo[net] = result
        return result

    return key


def registers(netlist):
    return {name: pins for name, (master, pins) in netlist[1].items() if is_register(master)}


def main():
    layout_registers = registers(layout)
    patched_registers = registers(patched)

    # Register counts and names
    # Synthesis merges equal registers, and which name survives can change
    # from one run to the next. An unmatched name is paired with the one
    # register of the other netlist whose input has the same function.
    named_layout = {register_name(n): n for n in layout_registers if n.startswith("\\")}
    named_patched = {register_name(n): n for n in patched_registers if n.startswith("\\")}
    if len(layout_registers) != len(patched_registers):
        fail(f"register count differs: layout {len(layout_registers)}, patched {len(patched_registers)}")
    # A merged register's input can read another merged register, so
    # pairs are found in rounds.
    renames = {}
    layout_key = make_keys(layout, {})
    while True:
        only_patched = sorted(set(named_patched) - set(named_layout) - set(renames))
        only_layout = sorted(set(named_layout) - set(named_patched) - set(renames.values()))
        if not only_patched:
            break
        patched_key = make_keys(patched, renames)
        by_input = defaultdict(list)
        for name in only_layout:
            by_input[layout_key(layout_registers[named_layout[name]]["D"])].append(name)
        found = {}
        for name in only_patched:
            matches = by_input.get(patched_key(patched_registers[named_patched[name]]["D"]), [])
            if len(matches) == 1:
                found[name] = matches[0]
        if not found:
            fail(f"registers of the patched netlist with no match in the layout: {only_patched}")
        renames.update(found)

    patched_key = make_keys(patched, renames)

    # Changed registers
    # Synthesis maps unchanged logic differently from run to run, so the
    # registers whose input the RTL change touches are named, and each
    # must differ from the layout.
    changed = []
    for name in sorted(named_patched):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers):
            continue
        layout_name = renames.get(name, name)
        if layout_name not in named_layout:
            fail(f"register {name} is not in the layout")
        new = patched_key(patched_registers[named_patched[name]]["D"])
        old = layout_key(layout_registers[named_layout[layout_name]]["D"])
        if new == old:
            fail(f"register {name} is named as changed, but its input has the same function")
        changed.append((named_layout[layout_name], named_patched[name]))
    if not changed:
        fail("no register matches the changed registers' names")

    # Layout nets by key, the driver side of any buffers first
    ports, cells, drivers = layout
    layout_nets = {}
    for net in sorted(drivers):
        driver = drivers[net]
        buffered = driver[0] == "cell" and function(cells[driver[1]][0]) == "BUF"
        rank = (1 if buffered else 0, net)
        value = layout_key(net)
        if value not in layout_nets or rank < layout_nets[value][0]:
            layout_nets[value] = (rank, net)

    # Cone copy
    p_ports, p_cells, p_drivers = patched
    copied = {}
    new_nets = {}
    reused = set()

    def net_for(net):
        value = patched_key(net)
        if value in layout_nets:
            existing = layout_nets[value][1]
            reused.add(existing)
            return db_name(existing)
        if net in new_nets:
            return new_nets[net]
        driver = p_drivers.get(net)
        if driver is None or driver[0] != "cell" or sequential(p_cells[driver[1]][0]):
            fail(f"cone leaf {net} has no counterpart in the layout")
        new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        master, pins = p_cells[driver[1]]
        copied[driver[1]] = None
        for pin, pin_net in sorted(pins.items()):
            if pin_direction(master, pin) == "input":
                net_for(pin_net)
        return new_nets[net]

    connections = []
    for layout_name, patched_name in changed:
        connections.append((db_name(layout_name), net_for(patched_registers[patched_name]["D"])))

    # Edit list
    names = {}
    with open(args.edits, "w") as edits:
        edits.write("# Generated by eco/cones.py from the layout and patched netlists\n")
        for index, name in enumerate(sorted(copied, key=lambda n: (len(n), n))):
            names[name] = f"{args.prefix}_cell_{index}"
            edits.write(f"eco_cell {names[name]} {p_cells[name][0]}\n")
        for net in sorted(new_nets.values(), key=lambda n: (len(n), n)):
            edits.write(f"eco_net {net}\n")
        for name in sorted(copied, key=lambda n: (len(n), n)):
            master, pins = p_cells[name]
            for pin, pin_net in sorted(pins.items()):
                net = new_nets[pin_net] if pin_net in new_nets else net_for(pin_net)
                edits.write(f"eco_connect {names[name]} {pin} {{{net}}}\n")
        for register, net in connections:
            edits.write(f"eco_register {{{register}}} D {{{net}}}\n")

    masters = Counter(function(p_cells[name][0]) for name in copied)
    with open(args.summary, "w") as summary:
        summary.write(f"{'registers':<28} {len(layout_registers):>8}\n")
        summary.write(f"{'registers renamed':<28} {len(renames):>8}\n")
        summary.write(f"{'changed registers':<28} {len(changed):>8}\n")
        summary.write(f"{'cells copied':<28} {len(copied):>8}\n")
        summary.write(f"{'nets created':<28} {len(new_nets):>8}\n")
        summary.write(f"{'layout nets taken':<28} {len(reused):>8}\n\n")
        for old, new in sorted(renames.items()):
            summary.write(f"renamed    {new} is {old}\n")
        groups = Counter(re.sub(r"\\\[\d+\\\]", "", register_name(n)) for n, _ in changed)
        for group, count in sorted(groups.items()):
            summary.write(f"changed    {group} {count}\n")
        for kind, count in masters.most_common():
            summary.write(f"copied     {kind} {count}\n")
    with open(args.summary) as summary:
        print(summary.read(), end="")


# Cones are deep, so the walk runs in a thread with a large stack
status = [1]


def run():
    try:
        main()
        status[0] = 0
    except SystemExit as stop:
        status[0] = stop.code


threading.stack_size(256 * 1024 * 1024)
sys.setrecursionlimit(200000)
thread = threading.Thread(target=run)
thread.start()
thread.join()
sys.exit(status[0])
