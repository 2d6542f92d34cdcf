# Hand-off view checks

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


# Read the routed DEF's outline and pins
def read_def(path):
    units = None
    outline = None
    pins = {}
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
            elif line.startswith("PINS"):
                for line in source:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    if units is None or outline is None or not text:
        fail(f"{path} has no units, outline or pins")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    for entry in " ".join(text).split(" ;"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        shapes = []
        # Each port has its shapes and then its place
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"pin {name} in {path} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            fail(f"pin {name} in {path} has no shape")
        pins[name] = sorted(shapes)
    return units, outline, pins


# Read the abstract's outline and pins
def read_lef(path, units):
    pins = {}
    overlap = []
    size = None
    with open(path) as source:
        lines = source.read().splitlines()
    index = 0
    scale = lambda value: round(float(value) * units)
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["SIZE"]:
            size = (scale(words[1]), scale(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            layer = None
            shapes = []
            index += 1
            while lines[index].split()[:2] != ["END", name]:
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(scale(value) for value in words[1:5])))
                index += 1
            pins[name] = sorted(shapes)
        elif words[:1] == ["OBS"]:
            layer = None
            index += 1
            while lines[index].split()[:1] != ["END"]:
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "OVERLAP":
                    overlap.append(tuple(scale(value) for value in words[1:5]))
                index += 1
        index += 1
    if size is None or not overlap or not pins:
        fail(f"{path} has no size, OVERLAP outline or pins")
    return size, sorted(overlap), pins


# Cut a rectilinear outline into bands, as the abstract writes it
def bands(outline):
    heights = sorted({y for _, y in outline})
    edges = list(zip(outline, outline[1:] + outline[:1]))
    rectangles = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        rectangles += [(left, bottom, right, top) for left, right in zip(crossings[0::2], crossings[1::2])]
    return sorted(rectangles)


# Name the outline edge nearest to a shape, and its distance
def nearest_edge(outline, units, shape):
    _, x0, y0, x1, y1 = shape
    best = None
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx:
            along = max(0, min(ay, by) - y1, y0 - max(ay, by))
            across = 0 if x0 <= ax <= x1 else min(abs(ax - x0), abs(ax - x1))
            label = f"x={ax / units:g}"
        else:
            along = max(0, min(ax, bx) - x1, x0 - max(ax, bx))
            across = 0 if y0 <= ay <= y1 else min(abs(ay - y0), abs(ay - y1))
            label = f"y={ay / units:g}"
        distance = (along ** 2 + across ** 2) ** 0.5
        if best is None or distance < best[1]:
            best = (label, distance)
    return best


def check_pins(arguments):
    units, outline, def_pins = read_def(arguments.def_file)
    size, overlap, lef_pins = read_lef(arguments.lef, units)
    failures = 0

    # Compare the outlines
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    if size != box or overlap != bands(outline):
        print(f"views: outline FAIL, LEF size {size} and OVERLAP {overlap} against the DEF's {outline}")
        failures += 1
    else:
        print(f"views: outline PASS, {len(outline)} corners, {len(overlap)} OVERLAP rectangles")

    # Compare names
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        print(f"views: pin names FAIL, {len(missing)} missing from the LEF {missing[:5]}, {len(extra)} extra {extra[:5]}")
        failures += 1
    else:
        print(f"views: pin names PASS, {len(def_pins)} pins in both")

    # Compare layer, edge and shape of every pin
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        routed = def_pins[name]
        abstract = lef_pins[name]
        if sorted({shape[0] for shape in routed}) != sorted({shape[0] for shape in abstract}):
            wrong.append(f"{name} layer {routed[0][0]} in the DEF, {abstract[0][0]} in the LEF")
            continue
        if name in ("VDD", "VSS"):
            if routed != abstract:
                wrong.append(f"{name} has {len(routed)} shapes in the DEF and {len(abstract)} in the LEF, not all equal")
            continue
        routed_edge = nearest_edge(outline, units, routed[0])
        abstract_edge = nearest_edge(outline, units, abstract[0])
        if routed_edge[0] != abstract_edge[0]:
            wrong.append(f"{name} on edge {routed_edge[0]} in the DEF, {abstract_edge[0]} in the LEF")
        elif abstract_edge[1] > arguments.edge_distance * units:
            wrong.append(f"{name} {abstract_edge[1] / units:.3f} um from edge {abstract_edge[0]}")
        elif routed != abstract:
            wrong.append(f"{name} at {[v / units for v in routed[0][1:]]} in the DEF, {[v / units for v in abstract[0][1:]]} in the LEF")
    if wrong:
        print(f"views: pin places FAIL, {len(wrong)} pins differ, such as:")
        for line in wrong[:10]:
            print(f"views:   {line}")
        failures += 1
    else:
        print(f"views: pin places PASS, every pin on the same layer, edge and shape, within {arguments.edge_distance} um of its edge")

    # Report the pins by edge and layer
    groups = {}
    for name, shapes in def_pins.items():
        if name not in ("VDD", "VSS"):
            key = (nearest_edge(outline, units, shapes[0])[0], shapes[0][0])
            groups[key] = groups.get(key, 0) + 1
    for (edge, layer), count in sorted(groups.items()):
        print(f"views:   {count:4d} pins on edge {edge}, {layer}")
    return failures


# Write a wrapper with one instance of the block
def write_wrapper(arguments):
    with open(arguments.netlist) as source:
        text = source.read(200000)
    header = re.search(r"module fulton_eq\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        fail(f"no module header in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = [line.strip() for line in header.group(2).splitlines() if line.strip()]
    if not all(re.match(r"(input|output|inout)\b", line) for line in declarations):
        fail(f"unexpected line in the header of {arguments.netlist}")
    lines = [f"module fulton_eq_wrapper ({', '.join(ports)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append("  fulton_eq u_block (")
    lines.append(",\n".join(f"    .{port}({port})" for port in ports))
    lines += ["  );", "endmodule"]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"views: wrapper with {len(ports)} ports written to {arguments.out}")
    return 0


def read_slacks(path):
    slacks = {}
    try:
        source = open(path)
    except OSError:
        fail(f"no slack table {path}")
    with source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if rows[:1] != [["port", "direction", "setup_ps", "hold_ps"]]:
        fail(f"{path} has no slack table")
    for port, direction, setup, hold in rows[1:]:
        slacks[port] = (direction, setup, hold)
    return slacks


def compare_slacks(arguments):
    failures = 0
    for corner_dir in arguments.corners:
        flat = read_slacks(f"{corner_dir}/flat.tsv")
        model = read_slacks(f"{corner_dir}/model.tsv")
        corner = corner_dir.rstrip("/").split("/")[-1]
        differences = []
        unmatched = []
        worst = {}
        for port, (direction, *values) in sorted(flat.items()):
            if direction not in ("input", "output"):
                continue
            if port in arguments.exclude:
                print(f"views: {corner} {port} not compared: flat setup {values[0]}, model setup {model.get(port, ('', '-'))[1]}")
                continue
            if port not in model:
                unmatched.append(f"{port} missing from the model")
                continue
            for check, flat_value, model_value in zip(("setup", "hold"), values, model[port][1:]):
                if flat_value == "-" and model_value == "-":
                    continue
                if "-" in (flat_value, model_value):
                    unmatched.append(f"{port} {check} timed only {'flat' if model_value == '-' else 'in the model'}")
                    continue
                difference = float(model_value) - float(flat_value)
                differences.append((difference, port, check, float(flat_value), float(model_value)))
                key = (direction, check)
                if key not in worst or float(flat_value) < worst[key][0]:
                    worst[key] = (float(flat_value), float(model_value), port)
        if not differences:
            print(f"views: {corner} FAIL, no port timed in both")
            failures += 1
            continue
        for (direction, check), (flat_value, model_value, port) in sorted(worst.items()):
            print(f"views: {corner} worst {direction} {check}: flat {flat_value:.1f} ps, model {model_value:.1f} ps ({port})")
        optimistic = max(differences)
        pessimistic = min(differences)
        print(f"views: {corner} {len(differences)} port slacks compared, model minus flat from {pessimistic[0]:.1f} ps"
              f" ({pessimistic[1]} {pessimistic[2]}) to {optimistic[0]:+.1f} ps ({optimistic[1]} {optimistic[2]})")
        over = [entry for entry in differences if entry[0] > arguments.optimistic or entry[0] < -arguments.pessimistic]
        if over or unmatched:
            print(f"views: {corner} FAIL, {len(over)} slacks outside -{arguments.pessimistic} to +{arguments.optimistic} ps,"
                  f" {len(unmatched)} ports timed on one side only")
            for _, port, check, flat_value, model_value in sorted(over, key=lambda entry: -abs(entry[0]))[:8]:
                print(f"views:   {port} {check}: flat {flat_value:.1f} ps, model {model_value:.1f} ps")
            for line in unmatched[:8]:
                print(f"views:   {line}")
            failures += 1
        else:
            print(f"views: {corner} PASS, every model slack within -{arguments.pessimistic} to +{arguments.optimistic} ps of the flat one")
    return failures


# List the macros that the GDS holds only as references
def check_gds(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    failures = 0
    for name in arguments.macros:
        cell = layout.cell(name)
        if cell is None:
            print(f"views: GDS FAIL, no cell {name}")
            failures += 1
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        kind = "an empty reference" if shapes == 0 and cell.child_cells() == 0 else f"{shapes} shapes"
        print(f"views: GDS cell {name}, {placed} instances in {arguments.top}, {kind}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("lef")
    pins.add_argument("def_file")
    pins.add_argument("--edge-distance", type=float, default=0.5)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("out")
    slacks = commands.add_parser("slacks")
    slacks.add_argument("corners", nargs="+")
    slacks.add_argument("--optimistic", type=float, required=True)
    slacks.add_argument("--pessimistic", type=float, required=True)
    slacks.add_argument("--exclude", nargs="*", default=[])
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("top")
    gds.add_argument("macros", nargs="+")
    arguments = parser.parse_args()
    action = {"pins": check_pins, "wrapper": write_wrapper, "slacks": compare_slacks, "gds": check_gds}[arguments.command]
    failures = action(arguments)
    if failures:
        print(f"views: {arguments.command} FAIL")
        sys.exit(1)
    print(f"views: {arguments.command} PASS")


if __name__ == "__main__":
    main()
