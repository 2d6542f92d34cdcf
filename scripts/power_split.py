#!/usr/bin/env python3
# Power by group and by unit

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

from layout_cell_origins import FLAT_NAME, REGISTER, ReadError, origin, read_components, read_lefs, read_netlist

UNITS = ("u_mac", "bin buffers", "u_idft", "u_scale", "u_demap", "rest")
GROUPS = ("clock tree buffers and inverters", "clock gates", "registers", "combinational logic", "SRAM macros",
          "taps, fillers and decaps")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB\d)")


def fail(message):
    print(f"power split: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    """{instance: {column: watts}} and the power columns, as the header of instances.tsv names them."""
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for needed in ("instance", "total_w"):
            if needed not in header:
                raise ReadError(f"{path}: the header has no column {needed}: {header}")
        columns = [column for column in header if column.endswith("_w")]
        rows = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReadError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            if row["instance"] in rows:
                raise ReadError(f"{path}:{number}: instance {row['instance']} is listed twice")
            try:
                rows[row["instance"]] = {column: float(row[column]) for column in columns}
            except ValueError:
                raise ReadError(f"{path}:{number}: a power can't be read: {line.strip()[:120]}")
            if any(value != value for value in rows[row["instance"]].values()):
                raise ReadError(f"{path}:{number}: a power is not a number: {line.strip()[:120]}")
    if not rows:
        raise ReadError(f"{path}: no instance")
    return rows, columns


def macro_settings(config):
    """power.macro_mw of the sign-off configuration, following its includes."""
    settings = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        with open(path, "rb") as file:
            data = tomllib.load(file)
        # Includes are named from the project root, where the sign-off runs.
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        settings |= data.get("power", {}).get("macro_mw", {})
    return settings


def unit_of_name(name, synthesized):
    """The unit that an instance name places a cell in, or None for flat and generated names."""
    first, dot, rest = name.partition(".")
    if not dot:
        return "rest" if name in synthesized and not FLAT_NAME.match(name) else None
    if first in UNITS:
        return first
    if re.fullmatch(r"g_layer\[\d+\]", first) and rest.startswith("g_buffer."):
        return "bin buffers"
    return "rest"


def reach(start_cells, neighbours, named):
    """{cell: bit mask of the units reached through cells without a unit}, one search for all cells."""
    masks = {}
    open_cells = set()
    for start in start_cells:
        if start in masks:
            continue
        stack = [(start, iter(neighbours.get(start, ())))]
        gathered = {start: 0}
        open_cells.add(start)
        while stack:
            cell, following = stack[-1]
            for other in following:
                if other in named:
                    gathered[cell] |= named[other]
                elif other in masks:
                    gathered[cell] |= masks[other]
                elif other not in open_cells:
                    open_cells.add(other)
                    gathered[other] = 0
                    stack.append((other, iter(neighbours.get(other, ()))))
                    break
            else:
                stack.pop()
                masks[cell] = gathered.pop(cell)
                open_cells.discard(cell)
                if stack:
                    gathered[stack[-1][0]] |= masks[cell]
    return masks


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's power by group and by unit.")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off's power check")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference from power_mw, in percent")
    args = parser.parse_args()

    # Read the power, the sign-off figure and the layout
    folder = Path(args.signoff)
    try:
        power, columns = read_instances(folder / "power" / "instances.tsv")
        print(f"power split: {len(power)} instances, columns {', '.join(columns)}")
        with open(folder / "report.json") as file:
            figures = json.load(file).get("figures", {})
        if "power_mw" not in figures:
            raise ReadError(f"{folder / 'report.json'} holds no power_mw figure, so the power check did not pass")
        settings = macro_settings(args.config)
        lefs = read_lefs(args.lefs.split())
        synthesized = read_netlist(args.netlist)
        components, nets = read_components(args.layout, nets=True)
        print(f"power split: {len(components)} cells and {len(nets)} nets in {args.layout}")
    except (OSError, ReadError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        fail(error)
    if power.keys() != components.keys():
        extra = sorted(power.keys() - components.keys())
        missing = sorted(components.keys() - power.keys())
        sides = [f"{len(names)} only in {where}, such as {', '.join(names[:3])}"
                 for names, where in ((extra, "the file"), (missing, "the DEF")) if names]
        fail(f"instances.tsv and the DEF name different cells: {'; '.join(sides)}")
    unknown = sorted(set(components.values()) - lefs.keys())
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")

    # Add the sign-off's own power of each macro
    added = {}
    for master, milliwatts in settings.items():
        copies = [name for name, cell in components.items() if cell == master]
        if not copies:
            fail(f"power.macro_mw names {master}, which the layout does not hold")
        added |= {name: milliwatts for name in copies}
        print(f"power split: {len(copies)} x {master} at {milliwatts} mW each, from power.macro_mw")

    # Connect drivers to loads
    successors = collections.defaultdict(list)
    predecessors = collections.defaultdict(list)
    clock_nets = []
    net_loads = {}
    driven = collections.defaultdict(list)
    for name, use, pins in nets:
        drivers = []
        loads = []
        for cell, pin in pins:
            if cell == "PIN":
                continue
            direction = lefs[components[cell]][3].get(pin)
            if direction is None:
                fail(f"net {name}: {components[cell]} has no pin {pin} in the LEFs")
            if direction == "OUTPUT":
                drivers.append(cell)
            elif direction == "INPUT":
                loads.append((cell, pin))
        net_loads[name] = loads
        # Leave the scan pins of flops and clock gates out, because a chain runs from unit to unit.
        functional = [cell for cell, pin in loads if pin not in ("SI", "SE")]
        for driver in drivers:
            driven[driver].append(name)
            successors[driver] += functional
        for cell in functional:
            predecessors[cell] += drivers
        if use == "CLOCK" and any(cell == "PIN" for cell, _ in pins):
            clock_nets.append(name)
    if not clock_nets:
        fail("no clock net reaches a pin of the block")

    # Trace the clock network from the clock pins through buffers, inverters and clock gates
    network = set()
    pending = list(clock_nets)
    while pending:
        for cell, pin in net_loads[pending.pop()]:
            master = components[cell]
            if cell in network:
                continue
            if CLOCK_BUFFER.match(master) or (master.startswith("ICG") and pin == "CLK"):
                network.add(cell)
                pending += driven[cell]
    print(f"power split: clock pins {', '.join(sorted(clock_nets))}; {len(network)} cells in the clock network")

    # Group the cells
    group = {}
    for name, master in components.items():
        if name in network:
            group[name] = "clock gates" if master.startswith("ICG") else "clock tree buffers and inverters"
        elif REGISTER.match(master):
            group[name] = "registers"
        elif lefs[master][2] == "BLOCK":
            group[name] = "SRAM macros"
        elif PHYSICAL.match(master):
            group[name] = "taps, fillers and decaps"
        else:
            group[name] = "combinational logic"

    # Give each cell the unit of its name, else of the cells that it drives, else of those that drive it
    unit = {name: unit_of_name(name, synthesized) for name in components}
    named = {name: 1 << UNITS.index(value) for name, value in unit.items() if value is not None}
    open_cells = [name for name, value in unit.items() if value is None and group[name] != "taps, fillers and decaps"]
    forward = reach(open_cells, successors, named)
    backward = reach([name for name in open_cells if not forward[name]], predecessors, named)
    methods = collections.Counter(name=len(named))
    for name in open_cells:
        mask = forward[name] or backward[name]
        if mask and not mask & (mask - 1):
            unit[name] = UNITS[mask.bit_length() - 1]
            methods["fan-out" if forward[name] else "fan-in"] += 1
        elif name in network:
            unit[name] = "clock tree"
        elif name not in synthesized:
            unit[name] = "repair buffers"
        else:
            unit[name] = "logic of several units"
        if unit[name] in ("clock tree", "repair buffers", "logic of several units"):
            methods["several units" if mask else "no unit"] += 1
    for name in components:
        if unit[name] is None:
            unit[name] = "taps, fillers and decaps"
    for row in ("clock tree", "repair buffers"):
        kinds = collections.Counter(origin(name, components[name], synthesized.get(name))[1]
                                    for name, value in unit.items() if value == row)
        print(f"power split: {row} row, reaching several units or none: "
              + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    print(f"power split: units by name {methods['name']}, by fan-out {methods['fan-out']}, by fan-in "
          f"{methods['fan-in']}; reaching several units {methods['several units']}, no unit {methods['no unit']}")

    # Sum each table
    parts = [column for column in columns if column != "total_w"]
    fields = ["cells"] + [column.removesuffix("_w") + "_mw" for column in parts] + ["file_mw", "macro_mw", "power_mw"]
    tables = {}
    for title, key, order in (("group", group, GROUPS),
                              ("unit", unit, UNITS + ("clock tree", "repair buffers", "logic of several units",
                                                      "taps, fillers and decaps"))):
        sums = {row: [0] + [0.0] * (len(fields) - 1) for row in order}
        for name, row in key.items():
            values = sums[row]
            values[0] += 1
            for index, column in enumerate(parts, 1):
                values[index] += power[name][column] * 1e3
            values[-3] += power[name]["total_w"] * 1e3
            values[-2] += added.get(name, 0.0)
            values[-1] += power[name]["total_w"] * 1e3 + added.get(name, 0.0)
        tables[title] = sums

    # Check the parts against the file and the sign-off
    file_total = sum(row["total_w"] for row in power.values()) * 1e3
    total = file_total + sum(added.values())
    for title, sums in tables.items():
        parts_total = sum(values[-3] for values in sums.values())
        if abs(parts_total - file_total) > 1e-9 * max(file_total, 1.0) or sum(v[0] for v in sums.values()) != len(power):
            fail(f"the {title} rows hold {parts_total:.6f} mW, the file {file_total:.6f} mW")
    difference = 100.0 * (total - figures["power_mw"]) / figures["power_mw"]
    print(f"power split: file {file_total:.3f} mW + macros {sum(added.values()):.3f} mW = {total:.3f} mW, "
          f"sign-off power_mw {figures['power_mw']:.3f} mW, difference {difference:+.3f}%")

    # Write and print the tables
    lines = [f"# generated-by: scripts/power_split.py from {folder / 'power' / 'instances.tsv'}",
             "\t".join(["table", "row"] + fields + ["share_pct"])]
    for title, sums in tables.items():
        print(f"power split: by {title}")
        print(f"  {'':34}" + "".join(f"{field:>14}" for field in fields) + f"{'share_pct':>11}")
        for row, values in list(sums.items()) + [("total", [sum(column) for column in zip(*sums.values())])]:
            share = 100.0 * values[-1] / total
            text = [str(values[0])] + [f"{value:.3f}" for value in values[1:]] + [f"{share:.1f}"]
            lines.append("\t".join([title, row] + text))
            print(f"  {row:34}" + "".join(f"{value:>14}" for value in text[:-1]) + f"{text[-1]:>11}")
    if abs(difference) > args.tolerance:
        fail(f"the total {total:.3f} mW differs from the sign-off's power_mw {figures['power_mw']:.3f} mW "
             f"by {difference:+.3f}%, more than {args.tolerance}%")
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"power split: wrote {args.out}")


if __name__ == "__main__":
    main()
