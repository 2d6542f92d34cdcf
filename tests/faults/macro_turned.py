#!/usr/bin/env python3
# Seed macro turned R180
# Deliberate test bug: the twiddle seed macro of the placed DEF is turned from MY (FN) to R180 (S),
# as a macro placer that ignores the orientation list would leave it. The check must name it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"
macro = "u_idft.u_twiddle.u_seed.u_macro"

# Turn the macro in place
print(f"fault: turning {macro} to R180 in {path}")
text = open(path).read()
pattern = re.compile(r"^(\s*- " + re.escape(macro) + r" fakeram_256x64 \+ FIXED \( \d+ \d+ \)) FN ;", re.M)
text, count = pattern.subn(r"\1 S ;", text)
if count != 1:
    sys.exit(f"fault: {macro} in FN not found in {path}")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write(text)
print("fault: done")
