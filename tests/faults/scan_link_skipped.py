#!/usr/bin/env python3
# Scan link that skips a flop
# Deliberate test bug: in the routed netlist one APB register's SI is taken from the scan input of the
# flop before it instead of that flop's QN, so the chain is one flop short and that flop hangs loose,
# as a stitch that missed one link would leave it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/6_final.v"

# Find the scan flops of the APB registers
print(f"fault: reading {path}")
text = open(path).read()
flop = re.compile(r"^ SDF\w+ (\\\S+|\w+)\s+\(([^;]*)\);", re.M)
flops = []
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if match.group(1).startswith("\\u_apb_regs.") and "QN" in pins and "SI" in pins:
        flops.append((match, pins))
driver = {pins["QN"]: (match, pins) for match, pins in flops}

# Take the first flop whose SI comes straight from another APB flop
for match, pins in flops:
    if pins["SI"] in driver:
        before, before_pins = driver[pins["SI"]]
        break
else:
    sys.exit("fault: no APB flop fed straight from another")
print(f"fault: {match.group(1)} SI {pins['SI']} -> {before_pins['SI']}, skipping {before.group(1)}")

# Rewire its SI
block = match.group(0)
changed = block.replace(f".SI({pins['SI']})", f".SI({before_pins['SI']})")
text = text[:match.start()] + changed + text[match.end():]
open(path, "w").write(text)
print("fault: done")
