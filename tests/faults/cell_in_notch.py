#!/usr/bin/env python3
# Cell in the notch
# Deliberate test bug: one placed cell of the DEF is moved into the notch, the northeast quarter that
# is cut from the L outline and holds no rows.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"
text = open(path).read()

# Take the first logic cell that synthesis named
found = re.search(r"^\s*- (_\d+_) \w+ \+ PLACED", text, re.M)
if not found:
    sys.exit(f"fault: no synthesized cell found in {path}")
cell = found.group(1)

# Move the cell to (280, 220) um, in the middle of the notch
print(f"fault: moving {cell} into the notch in {path}")
pattern = re.compile(r"^(\s*- " + cell + r" \w+ \+ PLACED) \( \d+ \d+ \) (\w+) ;", re.M)
text, count = pattern.subn(r"\1 ( 280000 220050 ) \2 ;", text)
if count != 1:
    sys.exit(f"fault: {cell} not found in {path}")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write(text)
print("fault: done")
