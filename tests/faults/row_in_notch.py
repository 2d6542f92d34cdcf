#!/usr/bin/env python3
# Row through the notch
# Deliberate test bug: one row of the placed DEF above the bend is drawn to the east edge of the
# core, across the notch, as a row cut that missed the outline would leave it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"
row = "ROW_737"

# Lengthen the row from 3,420 to 6,840 sites
print(f"fault: drawing {row} across the notch in {path}")
text = open(path).read()
pattern = re.compile(r"^(ROW " + row + r" asap7sc7p5t 1080 \d+ \w+ DO) 3420 ", re.M)
text, count = pattern.subn(r"\1 6840 ", text)
if count != 1:
    sys.exit(f"fault: {row} of 3420 sites not found in {path}")

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write(text)
print("fault: done")
