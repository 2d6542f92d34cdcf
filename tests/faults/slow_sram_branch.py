#!/usr/bin/env python3
# Slow clock branch to an SRAM
# Deliberate test bug: the buffers of the clock chain to one layer 1 bin buffer SRAM are swapped to
# BUFx2 RVT in the routed DEF, as a resize that ignored the clock nets would leave them. That SRAM's
# clock pin arrives late against the other eight.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/6_final.def"
chain = "clock_sram_buffer6"
weak = "BUFx2_ASAP7_75t_R"

print(f"fault: reading {path}")
text = open(path).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
pattern = re.compile(r"^(\s*- " + re.escape(chain) + r"_\d+) (\w+)( \+)", re.M)
found = list(pattern.finditer(components))
if not found:
    sys.exit(f"fault: no buffer of the chain {chain} among the components")
offset = text.index("\nCOMPONENTS ")
for match in reversed(found):
    start = offset + match.start(2)
    end = offset + match.end(2)
    print(f"fault: {match.group(1).split()[-1]} {match.group(2)} -> {weak}")
    text = text[:start] + weak + text[end:]
open(path, "w").write(text)
print(f"fault: {len(found)} buffers of {chain} swapped")
