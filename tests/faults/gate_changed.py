#!/usr/bin/env python3
# Changed gate in the routed netlist
# Deliberate test bug: the two-input gate in front of the first APB read data register of the routed
# netlist takes its dual function (AND2 to OR2, NAND2 to NOR2 and back), pins unchanged, as a wrong
# cell in a hand edit of the netlist would leave it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/6_final.v"
duals = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}

# Find the data nets of the read data registers
print(f"fault: reading {path}")
text = open(path).read()
register = re.compile(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
data_nets = set()
for name, pins in register.findall(text):
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if name.startswith("\\u_apb_regs.apb_rdata[") and data:
        data_nets.add(data.group(1).strip())

# Take the first two-input gate that drives one of them
gate = re.compile(r"^(\s*)(N?AND2|N?OR2)(x\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
for match in gate.finditer(text):
    output = re.search(r"\.Y\(([^()]*)\)", match.group(5))
    if output and output.group(1).strip() in data_nets:
        break
else:
    sys.exit("fault: no two-input gate drives an APB read data register")
old = match.group(2) + match.group(3)
new = duals[match.group(2)] + match.group(3)
print(f"fault: {match.group(4)} {old} -> {new}, driving {output.group(1).strip()}")

# Swap the cell
text = text[:match.start(2)] + new + text[match.end(3):]
open(path, "w").write(text)
print("fault: done")
