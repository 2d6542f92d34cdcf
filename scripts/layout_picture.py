# Layout picture from the GDS

import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

start = time.time()
gds, png = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]
width, height = 1200, 925

# Read the macro sizes
# The fakeram cells are empty in the GDS, so the outlines come from the SIZE in each LEF.
sizes = {}
for lef in lefs:
    with open(lef) as stream:
        text = stream.read()
    for name, dx, dy in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(dx), float(dy))
print(f"picture: read the sizes of {', '.join(sorted(sizes))}")

# Load the layout
# The view is editable, so that the supply shapes can be taken off the routing layers.
view = lay.LayoutView(True)
view.set_config("drawing-workers", "4")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("default-font-size", "1")
view.load_layout(gds, False)
view.max_hier()
view.resize(width, height)
view.zoom_fit()
layout = view.cellview(0).layout()
top = layout.top_cell()
print(f"picture: read {gds} in {time.time() - start:.0f} s")

# Move the supply shapes off the routing layers
# Every wire carries its net name as property 1. The M2 supply shapes are the row rails, which
# would cover the rows solidly at this scale, so they are dropped.
straps = top.shapes(layout.layer(db.LayerInfo("straps")))
supply_of = {}
for number in range(2, 10):
    wires = top.shapes(layout.find_layer(number * 10, 0))
    supply = []
    for shape in wires.each():
        key = shape.prop_id
        if key not in supply_of:
            supply_of[key] = key != 0 and layout.properties_hash(key).get(1) in ("VDD", "VSS")
        if supply_of[key]:
            supply.append(shape)
    for shape in supply:
        if number > 2:
            straps.insert(shape)
        wires.erase(shape)
print(f"picture: moved the supply shapes, {straps.size()} straps, {time.time() - start:.0f} s")

# Find the macros by master
pixel = view.box().width() / width
body = layout.layer(db.LayerInfo("body"))
outline = layout.layer(db.LayerInfo("outline"))
backdrop = layout.layer(db.LayerInfo("backdrop"))
label = layout.layer(db.LayerInfo("label"))
macros = []
for inst in top.each_inst():
    master = inst.cell.name
    if not master.startswith("fakeram"):
        continue
    name = inst.property(1)
    if name is None or master not in sizes:
        sys.exit(f"picture: no instance name or LEF size for a {master} macro")
    box = inst.dcplx_trans * db.DBox(0, 0, *sizes[master])
    macros.append((name, master, box))
    top.shapes(body).insert(box)
    top.shapes(outline).insert(box)

    # Label the macro with its indexed scopes, or with its parent scope if it has none
    # The default font advances 9 pixels a character and 16 a line. A name that does not fit
    # inside the 3 pixel outline is put beside the macro, on its east side.
    lines = [part for part in name.split(".") if "[" in part] or [name.split(".")[-2]]
    half_x = (9 * max(len(line) for line in lines) + 4) * pixel / 2
    half_y = (16 * len(lines) + 4) * pixel / 2
    middle = box.center()
    if 2 * half_x > box.width() - 6 * pixel:
        middle = db.DPoint(box.right + half_x + 2 * pixel, middle.y)
    text = db.DText("\n".join(lines), db.DTrans(middle - db.DPoint()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label).insert(text)
    top.shapes(backdrop).insert(db.DBox(middle.x - half_x, middle.y - half_y, middle.x + half_x, middle.y + half_y))
for name, master, box in sorted(macros):
    print(f"picture: macro {name} ({master}) at {box}")


def show(source, color, pattern=0, line=1):
    node = lay.LayerProperties()
    node.source = source
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Set the layer list
# Later entries are drawn over earlier ones. The routing is drawn from the top cell alone
# (hierarchy levels 0 to 1), because the via cells also hold bars along every rail.
view.clear_layers()
show("straps@1", 0x1c1c1c)
colors = {2: 0x1c3550, 3: 0x243a4a, 4: 0x1e3d3d, 5: 0x2a3350, 6: 0x2d2d48, 7: 0x303040, 8: 0x303040, 9: 0x303040}
for number, color in colors.items():
    show(f"{number * 10}/0@1 #0..1", color)

# Draw the macros and the die outline over the routing
# Pattern 1 is hollow and pattern 2 a sparse stipple. The labels are drawn in the text colour,
# and their layer is kept black so that the dot at each text origin disappears in the backdrop.
show("body@1", 0x663d00, pattern=2)
show("235/0@1", 0xd0d0d0, pattern=1, line=2)
show("outline@1", 0xff9900, pattern=1, line=3)
show("backdrop@1", 0x000000)
view.set_config("text-color", "#ffffff")
show("label@1", 0x000000)

# Draw at 1200 x 925 pixels
view.save_image(png, width, height)

# Name the script in the PNG
with open(png, "rb") as stream:
    data = stream.read()
note = b"Software\0scripts/layout_picture.py"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png, "wb") as stream:
    stream.write(data[:33] + chunk + data[33:])
print(f"picture: wrote {png} with {len(macros)} macros in {time.time() - start:.0f} s")
