#!/usr/bin/env python3
# Pin tables of a DEF

import collections
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: pin_table.py DEF PIN_TABLE SUMMARY")
def_path, table_path, summary_path = sys.argv[1:]

# Read the outline and the pins
print(f"pins: reading {def_path}")
units = None
outline = None
pins = []
with open(def_path) as lines:
    inside = False
    current = None
    for line in lines:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif outline is None and line.startswith("DIEAREA"):
            outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            start = re.match(r"\s*-\s+(\S+)\s+\+ NET\s+\S+.*DIRECTION\s+(\w+)", line)
            if start:
                current = {"name": start.group(1), "direction": start.group(2), "shapes": [], "place": None}
                pins.append(current)
            shape = re.search(r"LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if shape and current:
                current["shapes"].append((shape.group(1), *map(int, shape.groups()[1:])))
            place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if place and current:
                current["place"] = (int(place.group(1)), int(place.group(2)))
if not units or not outline or not pins:
    sys.exit(f"pins: {def_path} lacks units, the die area or pins")
if any(pin["place"] is None or not pin["shapes"] for pin in pins):
    sys.exit("pins: a pin has no place or no shape")

# Name the edge that each pin lies on
# The die is an L, so a vertical edge that does not touch x = 0 or the east side is the notch's.
# Pins may stand a few tracks inside their edge, as the weight pins do.
xs = sorted({x for x, _ in outline})
ys = sorted({y for _, y in outline})
tolerance = units // 2
def edge(x, y):
    if x <= xs[0] + tolerance:
        return "west"
    if y <= ys[0] + tolerance:
        return "south"
    if x >= xs[-1] - tolerance:
        return "east"
    if y >= ys[-1] - tolerance:
        return "north"
    for corner_x in xs[1:-1]:
        if abs(x - corner_x) <= tolerance:
            return "notch, vertical"
    for corner_y in ys[1:-1]:
        if abs(y - corner_y) <= tolerance:
            return "notch, horizontal"
    return "inside"

def bus(name):
    return re.sub(r"\[\d+\]$", "", name)

def index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1

def um(value):
    return f"{value / units:.3f}"

# Write every pin
rows = []
for pin in sorted(pins, key=lambda p: (bus(p["name"]), index(p["name"]))):
    x, y = pin["place"]
    layers = sorted({shape[0] for shape in pin["shapes"]})
    rows.append((pin["name"], pin["direction"].lower(), ", ".join(layers), edge(x, y), um(x), um(y), len(pin["shapes"])))
with open(table_path, "w") as out:
    out.write(f".. Written by scripts/pin_table.py from {def_path}. Do not edit.\n\n")
    out.write("Pins\n====\n\nx and y are the pin's origin in um from the die's lower left corner.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n   * - Pin\n     - Direction\n     - Layer\n     - Edge\n     - x\n     - y\n     - Shapes\n")
    for row in rows:
        out.write("   * - ``{}``\n     - {}\n     - {}\n     - {}\n     - {}\n     - {}\n     - {}\n".format(*row))

# Sum up each bus
groups = collections.OrderedDict()
for pin in sorted(pins, key=lambda p: (bus(p["name"]), index(p["name"]))):
    groups.setdefault(bus(pin["name"]), []).append(pin)
with open(summary_path, "w") as out:
    out.write(f".. Written by scripts/pin_table.py from {def_path}. Do not edit.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n   * - Port\n     - Bits\n     - Direction\n     - Edge\n     - Layer\n     - Position (um)\n")
    for name, members in groups.items():
        supply = any(p["direction"] == "INOUT" for p in members)
        edges = ["over the core"] if supply else sorted({edge(*p["place"]) for p in members})
        layers = sorted({s[0] for p in members for s in p["shapes"]})
        if len(edges) != 1:
            sys.exit(f"pins: {name} lies on more than one edge: {edges}")
        if edges[0] in ("west", "east", "notch, vertical"):
            values = [p["place"][1] for p in members]
            axis = "y"
        else:
            values = [p["place"][0] for p in members]
            axis = "x"
        if supply:
            strap_x = sorted(p["place"][0] + (s[1] + s[3]) // 2 for p in members for s in p["shapes"])
            place = f"{len(strap_x)} straps, x = {um(strap_x[0])} to {um(strap_x[-1])}"
        elif len(values) == 1:
            place = f"{axis} = {um(values[0])}"
        else:
            place = f"{axis} = {um(min(values))} to {um(max(values))}"
        direction = members[0]["direction"].lower()
        out.write(f"   * - ``{name}``\n     - {len(members)}\n     - {direction}\n     - {edges[0]}\n"
                  f"     - {', '.join(layers)}\n     - {place}\n")
print(f"pins: {len(pins)} pins in {len(groups)} ports written to {table_path} and {summary_path}")
