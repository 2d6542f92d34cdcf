#!/usr/bin/env python3
# Slow clock branch to an SRAM
# Deliberate test bug: the tree buffer that feeds the clock buffer of one layer 1 bin buffer SRAM is
# swapped to a BUFx2 RVT in the routed DEF, as a resize that ignored the clock nets would leave it.
# Its whole branch arrives late, with the two SRAMs under it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/6_final.def"
sram_buffer = "clock_sram_buffer6"
weak = "BUFx2_ASAP7_75t_R"

# Find the buffer that drives the SRAM's clock buffer
print(f"fault: reading {path}")
text = open(path).read()
nets = text[text.index("\nNETS "):]
driver = None
for match in re.finditer(r"^\s*- (\S+) ([^;]*?)\+ USE CLOCK", nets, re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    if (sram_buffer, "A") in pins:
        driver = [inst for inst, pin in pins if pin == "Y"]
        break
if not driver:
    sys.exit(f"fault: no driver found for {sram_buffer}")
driver = driver[0]

# Swap it to the weak buffer
pattern = re.compile(r"^(\s*- " + re.escape(driver) + r") (\w+)( \+)", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"fault: {driver} not found among the components")
print(f"fault: {driver} {found.group(2)} -> {weak}, ahead of {sram_buffer}")
text = text[:found.start(2)] + weak + text[found.end(2):]
open(path, "w").write(text)
print("fault: done")
