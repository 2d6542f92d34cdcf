#!/usr/bin/env python3
# Register copies in the RTL

import collections
import json
import os
import re
import subprocess
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
work = os.path.join(build, "reports", "copies")
os.makedirs(os.path.join(work, "stubs"), exist_ok=True)
design = json.load(open("design.json"))

# Write empty modules for the macros and the clock gate cell
stubs = []
for model in sorted(os.listdir("tb/models")):
    text = open(os.path.join("tb/models", model)).read()
    header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        sys.exit(f"copies: no module header in tb/models/{model}")
    stub = os.path.join(work, "stubs", model)
    with open(stub, "w") as out:
        out.write("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    stubs.append(stub)

# Elaborate the RTL and merge equal registers
# Arrays are kept as plain registers, because a memory would hide the names of its words.
netlist = os.path.join(work, "rtl.json")
script = os.path.join(work, "copies.ys")
with open(script, "w") as out:
    out.write(f"read_slang {' '.join(design['files'] + stubs)} --top {design['top']} --no-implicit-memories\n")
    out.write(f"hierarchy -top {design['top']}\nproc\nflatten\nopt\nwrite_json {netlist}\n")
print(f"copies: elaborating {len(design['files'])} RTL files", flush=True)
result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-s", script])
if result.returncode != 0 or not os.path.exists(netlist):
    sys.exit(f"copies: elaboration failed, see {work}/yosys.log")
module = json.load(open(netlist))["modules"][design["top"]]

# Read the registers that synthesis kept, by RTL name
kept = {}
every = []
with open(os.path.join(build, "syn", "registers.tsv")) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or fields[0] == "source" or len(fields) < 3:
            continue
        if fields[1] == "kept":
            kept[fields[0]] = fields[2]
        every.append(fields[0])
if not kept:
    sys.exit("copies: no kept registers in registers.tsv")
by_base = collections.defaultdict(list)
for name in every:
    base = re.sub(r"(\[\d+\])+$", "", name)
    by_base[base].append(name)

# Find the arrays declared with an unpacked dimension
unpacked = set()
for source in design["files"]:
    for declared in re.findall(r"^\s*(?:logic|reg|bit)\b[^;=]*?\b(\w+)\s*\[[^\]]*\]\s*[;,\[]", open(source).read(), re.M):
        unpacked.add(declared)

# Name every bit of a vector or flattened array
# The leftmost index of every dimension is taken as the most significant, as SystemVerilog lays
# out an unpacked array with ascending bounds; a plain vector uses the offset that the netlist gives.
def index_key(name, base):
    return tuple(int(i) for i in re.findall(r"\[(\d+)\]", name[len(base):]))

def bit_names(name, wire):
    width = len(wire["bits"])
    if width == 1 and name in every:
        return [name]
    members = [m for m in by_base.get(name, []) if re.fullmatch(re.escape(name) + r"(\[\d+\])+", m)]
    if not members:
        return None
    dims = {len(index_key(m, name)) for m in members}
    if dims == {1} and name.split(".")[-1] not in unpacked:
        offset = wire.get("offset", 0)
        names = [f"{name}[{offset + i}]" for i in range(width)]
        if wire.get("upto"):
            names.reverse()
        return names
    # multi-dimensional: complete the index space and order it
    if len(members) != width:
        return None
    # unpacked dimensions ascend, and a packed innermost one descends
    packed = 1 if dims.pop() >= 2 else 0
    def layout(member):
        key = index_key(member, name)
        return tuple(-k for k in key[:len(key) - packed]) + key[len(key) - packed:]
    return sorted(members, key=layout)

# Group the register bits that load the same value
# Two bits are copies when they share clock, enable, reset and data after merging, where data
# that is itself a copy counts as its first copy. Logic between two levels of copies is not
# merged, so such a second level is found only when it loads the first level directly.
flop_types = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe")
flops = []
for cell in module["cells"].values():
    if cell["type"] not in flop_types:
        continue
    pins = cell["connections"]
    shared = tuple((pin, tuple(map(str, pins[pin]))) for pin in sorted(pins) if pin not in ("D", "Q"))
    for bit, (data, output) in enumerate(zip(pins["D"], pins["Q"])):
        values = tuple((key, str(value)[-1 - bit] if key.endswith("_VALUE") else str(value))
                       for key, value in sorted(cell["parameters"].items()) if key != "WIDTH")
        flops.append((cell["type"], values, shared, data, output))
first = {}
while True:
    classes = collections.defaultdict(list)
    for kind, values, shared, data, output in flops:
        classes[(kind, values, shared, first.get(data, data))].append(output)
    update = {}
    for outputs in classes.values():
        ordered = sorted(outputs, key=str)
        for output in ordered[1:]:
            update[output] = first.get(ordered[0], ordered[0])
    if update == first:
        break
    first = update

outputs = {flop[4] for flop in flops}
names = collections.defaultdict(set)
unnamed = 0
for name, wire in module["netnames"].items():
    if wire.get("hide_name") or not any(bit in outputs for bit in wire["bits"]):
        continue
    bit_list = bit_names(name, wire)
    if bit_list is None:
        unnamed += 1
        if os.environ.get("COPIES_DEBUG"):
            print(f"copies: no synthesis names for {name} ({len(wire['bits'])} bits)")
        continue
    for bit, bit_name in zip(wire["bits"], bit_list):
        if bit_name in kept and bit in outputs:
            names[bit].add(bit_name)
groups = collections.defaultdict(set)
for kind, values, shared, data, output in flops:
    groups[first.get(output, output)].update(names.get(output, ()))
copies = sorted(sorted(members) for members in groups.values() if len(members) > 1)

# Write one line per copy
path = os.path.join(build, "reports", "copies.tsv")
with open(path, "w") as out:
    out.write("# written by scripts/find_copies.py from the RTL and build/syn/registers.tsv\n")
    out.write("# group\tregister\tinstance\n")
    for number, members in enumerate(copies, 1):
        for member in members:
            out.write(f"{number}\t{member}\t{kept[member]}\n")
print(f"copies: {len(copies)} groups of equal registers, {sum(map(len, copies))} registers, "
      f"{unnamed} register wires not matched to synthesis names")
print(f"copies: written to {path}")
