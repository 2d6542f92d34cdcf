#!/usr/bin/env python3
# Output pin on the wrong edge
# Deliberate test bug: llr_valid, an LLR output of the south edge, is moved to the west edge of the
# placed DEF, below the antenna bins, as a pin list with a wrong side would place it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"
pin = "llr_valid"

# Move the pin to the west edge at y = 150 um, on M4 as the west pins are
print(f"fault: moving {pin} to the west edge in {path}")
text = open(path).read()
pattern = re.compile(r"(^\s*- " + pin + r" \+ NET " + pin + r" .*\n\s*\+ PORT\n)"
                     r"\s*\+ LAYER M5 \( -12 -42 \) \( 12 42 \)\n\s*\+ FIXED \( \d+ 42 \) N ;", re.M)
replacement = r"\1        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 150000 ) N ;"
text, count = pattern.subn(replacement, text)
if count != 1:
    sys.exit(f"fault: {pin} on the south edge not found in {path}")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write(text)
print("fault: done")
