#!/usr/bin/env python3
# SLVT share over the limit
# Deliberate test bug: every third LVT or RVT cell of the final routed DEF is swapped to its SLVT twin,
# as a timing repair free to use SLVT everywhere would leave the design.

import re

path = "build/flow/results/asap7/fulton_eq/base/6_final.def"

# Swap the cells
print(f"fault: swapping every third LVT and RVT cell to SLVT in {path}")
lines = open(path).read().split("\n")
section = None
eligible = 0
swapped = 0
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        section = "COMPONENTS"
    elif line.startswith("END COMPONENTS"):
        break
    elif section and re.match(r"\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_[LR] ", line):
        eligible += 1
        if eligible % 3 == 0:
            lines[number] = re.sub(r"_ASAP7_75t_[LR] ", "_ASAP7_75t_SL ", line, count=1)
            swapped += 1
print(f"fault: {swapped} of {eligible} LVT and RVT cells swapped")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write("\n".join(lines))
print("fault: done")
