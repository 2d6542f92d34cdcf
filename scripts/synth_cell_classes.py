#!/usr/bin/env python3
# Cells of a synthesized netlist by class
#
# usage: synth_cell_classes.py NETLIST [COPIES.tsv] [OUT.tsv]
#
# Classes: registers; inverters on a register's QN output, on a register's D input, or both;
# registers that are copies written in the RTL (from scripts/find_copies.py, a subset of the
# registers); clock gates; buffers and ties; the rest of the logic. Every cell falls in one
# class but the copies, which are counted among the registers too. An instance line that
# can't be read stops the script.

import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: synth_cell_classes.py NETLIST [COPIES.tsv] [OUT.tsv]")
netlist = open(sys.argv[1]).read()
copies_path = sys.argv[2] if len(sys.argv) > 2 else None
out_path = sys.argv[3] if len(sys.argv) > 3 else None

body = netlist[netlist.index(");") + 2:]
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
cells = []
for match in instance.finditer(body):
    kind, name, pins = match.groups()
    if kind in ("wire", "input", "output", "assign", "module", "endmodule"):
        continue
    connections = {p: n.strip() for p, n in pin.findall(pins)}
    cells.append((kind, name.lstrip("\\"), connections))
headers = len(re.findall(r"^\s*(?!wire\b|input\b|output\b|assign\b)\w+\s+(?:\\\S+|\S+)\s*\($", body, re.M))
if not cells or len(cells) != headers:
    sys.exit(f"classes: read {len(cells)} instances but the netlist has {headers} instance headers")

def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")

register_out = set()
register_in = set()
for kind, name, connections in cells:
    if is_register(kind):
        for p in ("Q", "QN"):
            if p in connections:
                register_out.add(connections[p])
        if "D" in connections:
            register_in.add(connections["D"])

counts = collections.Counter()
for kind, name, connections in cells:
    if is_register(kind):
        counts["registers"] += 1
    elif kind.startswith("ICG"):
        counts["clock gates"] += 1
    elif kind.startswith("INV"):
        on_output = connections.get("A") in register_out
        on_input = connections.get("Y") in register_in
        if on_output and on_input:
            counts["inverters between two registers"] += 1
        elif on_output:
            counts["inverters on a register output only"] += 1
        elif on_input:
            counts["inverters on a register input only"] += 1
        else:
            counts["other inverters"] += 1
    elif kind.startswith("BUF") or kind.startswith("HB") or kind.startswith("TIE"):
        counts["buffers and ties"] += 1
    elif kind.startswith("fakeram"):
        counts["macros"] += 1
    else:
        counts["other logic"] += 1

copies = 0
if copies_path:
    with open(copies_path) as table:
        copies = sum(1 for line in table if line.strip() and not line.startswith("#"))

order = ["registers", "inverters on a register output only", "inverters on a register input only",
         "inverters between two registers", "other inverters", "clock gates", "buffers and ties",
         "other logic", "macros"]
lines = [f"cells\t{len(cells)}"] + [f"{k}\t{counts[k]}" for k in order]
lines.append(f"register outputs with an inverter\t{sum(1 for k, n, c in cells if k.startswith('INV') and c.get('A') in register_out)}")
if copies_path:
    lines.append(f"registers that are RTL copies (among the registers)\t{copies}")
text = "\n".join(lines) + "\n"
if sum(counts.values()) != len(cells):
    sys.exit("classes: the classes do not add up to the cells")
sys.stdout.write(text)
if out_path:
    with open(out_path, "w") as out:
        out.write(f"# written by scripts/synth_cell_classes.py from {sys.argv[1]}\n" + text)
