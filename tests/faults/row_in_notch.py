#!/usr/bin/env python3
# Row through the notch
# Deliberate test bug: the lowest row of the placed DEF above the bend is drawn to the east edge of
# the core, across the notch, as a row cut that missed the outline would leave it.

import re
import sys

path = "build/flow/results/asap7/fulton_eq/base/3_place.def"

# Find the lowest row that starts at the core's west edge above the bend
# The die's polygon gives the bend as the height of the notch's corner.
print(f"fault: reading {path}")
text = open(path).read()
die = re.search(r"^DIEAREA (.*);", text, re.M)
if not die:
    sys.exit(f"fault: no DIEAREA in {path}")
points = [(int(x), int(y)) for x, y in re.findall(r"\( (\d+) (\d+) \)", die.group(1))]
width = max(x for x, _ in points)
bend = min(y for x, y in points if 0 < x < width and 0 < y)
pattern = re.compile(r"^ROW (\S+) (\S+) (\d+) (\d+) (\w+) DO (\d+) ", re.M)
rows = [(int(m.group(4)), int(m.group(3)), m) for m in pattern.finditer(text)]
west = min(x for _, x, _ in rows)
above = [row for row in rows if row[0] >= bend and row[1] == west]
if not above:
    sys.exit(f"fault: no row above the bend at {bend} in {path}")
y, x, match = min(above, key=lambda row: row[0])
sites = int(match.group(6))

# Double its length
print(f"fault: drawing {match.group(1)} across the notch, {sites} to {2 * sites} sites")
text = text[:match.start(6)] + str(2 * sites) + text[match.end(6):]

# Write the DEF anew, so that it is newer than the stamp that make compares it with
open(path, "w").write(text)
print("fault: done")
