#!/usr/bin/env python3
# Register with 30 sinks
# Deliberate test bug: sinks of the neighbouring bits are moved onto the output of one butterfly
# register in the placed DEF until it drives 30 sinks, as a merge of equal registers would leave it.

import os
import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"
register = r"u_idft.u_butterfly.value_1\[0\]\[0\]\[0\]\[0\]$_DFF_P_"
donors = [rf"u_idft.u_butterfly.value_1\[0\]\[0\]\[0\]\[{bit}\]$_DFF_P_" for bit in range(1, 9)]
target = 30
outputs = {"Y", "QN", "Q", "CON", "SN"}

# Read the cells and nets
print(f"fault: reading {path}")
lines = open(path).read().split("\n")
masters = {}
nets = {}
spans = {}
net_of = {}
section = None
start = None
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS") or line.startswith("NETS"):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith("- "):
        fields = line.split()
        masters[fields[1]] = fields[2]
    elif section == "NETS":
        if line.lstrip().startswith("- "):
            start = number
        if start is not None and line.rstrip().endswith(";"):
            text = " ".join(lines[start:number + 1])
            nets[start] = re.findall(r"\( (\S+) (\S+) \)", text)
            spans[start] = number
            for pin in nets[start]:
                net_of[pin] = start
            start = None

# Walk a net through buffers and inverters to its sinks
def leaves(number):
    found = []
    for inst, pin in nets[number]:
        if pin in outputs or inst == "PIN":
            continue
        if re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
            found += leaves(net_of[(inst, "Y")])
        else:
            found.append((number, inst, pin))
    return found

# Take the sinks of the next bits until there are enough
own = leaves(net_of[(register, "QN")])
needed = target - len(own)
spare = []
for donor in donors:
    if len(spare) >= needed or (donor, "QN") not in net_of:
        continue
    found = leaves(net_of[(donor, "QN")])
    print(f"fault: {donor} drives {len(found)} sinks")
    spare += found
print(f"fault: {register} drives {len(own)} sinks, {len(spare)} taken from its neighbours")
if needed <= 0 or needed > len(spare):
    sys.exit(f"fault: cannot bring {register} to {target} sinks")

# Move the donor's sinks onto the register's first sink net
home = own[0][0]
for number, inst, pin in spare[:needed]:
    nets[number].remove((inst, pin))
    nets[home].append((inst, pin))
for number in {home} | {number for number, _, _ in spare[:needed]}:
    text = " ".join(lines[number:spans[number] + 1])
    name = text.split()[1]
    tail = text[text.rindex(")") + 1:].strip()
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in nets[number])
    lines[number] = f"    - {name} {pins} {tail}"
    for extra in range(number + 1, spans[number] + 1):
        lines[extra] = None
print(f"fault: moved {needed} sinks, {register} now drives {target}")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write("\n".join(line for line in lines if line is not None))

# Date the placed reports after the DEF, or make spends 13 minutes on them again. The check reads
# them only for the names of registers added after synthesis, and the moved sinks add none.
for report in ("timing.rpt", "endpoints.rpt", "paths.rpt", "congestion.rpt"):
    os.utime(f"build/placed/{report}")
print("fault: done")
