#!/usr/bin/env python3
# Layout cells by origin

import argparse
import collections
import os
import re
import sys

# Names that the router's repairs give the cells they add
REPAIR_KINDS = ("rebuffer", "remap", "load_slew", "split", "wire", "place", "max_length", "fanout", "clone",
                "gate_clone")

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
FLAT_NAME = re.compile(r"(_\d+_|clockgate\$_\d+)$")


class ReadError(Exception):
    pass


def fail(message):
    print(f"layout cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """{master: (width nm, height nm, class, {pin: direction})} from the MACRO blocks of the LEFs."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    masters[master] = [None, None, None, {}]
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise ReadError(f"{path}:{number}: SIZE of {master} can't be read: {line.strip()}")
                    masters[master][0] = round(float(words[1]) * 1000)
                    masters[master][1] = round(float(words[3]) * 1000)
                elif words[0] == "CLASS" and pin is None:
                    masters[master][2] = words[1]
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[master][3][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        if masters[master][0] is None:
                            raise ReadError(f"{path}:{number}: {master} has no SIZE")
                        master = None
    return {name: tuple(fields) for name, fields in masters.items()}


def read_netlist(path):
    """{instance: master} of a flat Verilog netlist."""
    cells = {}
    header = False
    instance = re.compile(r"(\w+) +(\\\S+|[\w$]+) *\($")
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if header:
                header = not text.endswith(";")
            elif not text or text.startswith(("//", "/*")) or text in (");", "endmodule"):
                continue
            elif text.startswith("module "):
                header = not text.endswith(";")
            elif re.match(r"(input|output|inout|wire|assign)\b.*;$", text) or re.match(r"\.\w+\(.*\),?$", text):
                continue
            elif match := instance.match(text):
                cells[match[2].lstrip("\\")] = match[1]
            else:
                raise ReadError(f"{path}:{number}: line can't be parsed: {text[:120]}")
    if not cells:
        raise ReadError(f"{path}: no instance found")
    return cells


def read_components(path, nets=False):
    """{instance: master} of a DEF, and with nets=True also [(net, use, [(instance or PIN, pin)])]."""
    components = {}
    connections = []
    declared = None
    section = None
    net = None
    header = False
    component = re.compile(r"- (\S+) (\S+)(\s+\+.*)?$")
    paren = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                    declared = int(text.split()[1])
                elif nets and text.startswith("NETS "):
                    section = "nets"
                continue
            if section == "components":
                if text == "END COMPONENTS":
                    if len(components) != declared:
                        raise ReadError(f"{path}: COMPONENTS declares {declared} cells but lists {len(components)}")
                    section = None
                    if not nets:
                        break
                    continue
                if text.startswith("- "):
                    match = component.match(text.rstrip(";").rstrip())
                    if not match:
                        raise ReadError(f"{path}:{number}: component can't be parsed: {text[:120]}")
                    components[plain(match[1])] = match[2]
                elif not text.startswith("+"):
                    raise ReadError(f"{path}:{number}: line in COMPONENTS can't be parsed: {text[:120]}")
                continue

            # Read the nets up to their first property, and skip the routing
            if text == "END NETS":
                if net is not None:
                    raise ReadError(f"{path}:{number}: net {net[0]} has no closing semicolon")
                section = "done"
                break
            if net is None:
                if not text.startswith("- "):
                    raise ReadError(f"{path}:{number}: line in NETS can't be parsed: {text[:120]}")
                fields = text.split(None, 2)
                if len(fields) < 2:
                    raise ReadError(f"{path}:{number}: net can't be parsed: {text[:120]}")
                net = [plain(fields[1]), "SIGNAL", []]
                text = fields[2] if len(fields) > 2 else ""
                header = True
            if header:
                body = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                pins = body[0]
                net[2] += [(plain(a), plain(b)) for a, b in paren.findall(pins)]
                if paren.sub("", pins).strip():
                    raise ReadError(f"{path}:{number}: connections of {net[0]} can't be parsed: {text[:120]}")
                header = len(body) == 1
            if use := re.search(r"\+ USE (\w+)", text):
                net[1] = use[1]
            if text.endswith(";"):
                connections.append(tuple(net))
                net = None
    if section not in (None, "done") or declared is None:
        raise ReadError(f"{path}: ends inside {section or 'the header'}, so the DEF is cut short")
    if nets and section != "done":
        raise ReadError(f"{path}: has no NETS section")
    with open(path, "rb") as layout:
        layout.seek(max(0, os.path.getsize(path) - 64))
        if not layout.read().rstrip().endswith(b"END DESIGN"):
            raise ReadError(f"{path}: does not end with END DESIGN, so the DEF is cut short")
    return (components, connections) if nets else components


def origin(name, master, synthesized):
    """(section, origin) of one cell of the layout, given the master that synthesis gave that name."""
    if master.startswith("TAPCELL"):
        return "apart", "taps"
    if master.startswith("FILLER"):
        return "apart", "fillers"
    if master.startswith("DECAP"):
        return "apart", "decaps"
    if synthesized == master:
        return "cells", "SRAM macros" if master.startswith("fakeram") else "synthesis"
    if synthesized is not None:
        if REGISTER.match(synthesized) and master.startswith("SDF"):
            return "cells", "scan flops"
        if synthesized.startswith("ICG") and master.startswith("ICG"):
            return "cells", "synthesis, clock gates swapped"
        return "cells", "synthesis, resized"
    if master.startswith("TIE"):
        return "apart", "tie cells, one per load"
    if re.match(r"(clkbuf|clkload|clkinv|delaybuf)", name):
        return "cells", "clock tree buffers"
    if name in ("clock_trunk_entry", "clock_tree_root"):
        return "cells", "clock trunk"
    if re.match(r"clock_sram_(root_buffer|buffer\d+_\d+)$", name):
        return "cells", "SRAM clock branch"
    if re.match(r"clock_trim_buffer\d+$", name):
        return "cells", "clock skew trim"
    if master.startswith("ICG") and re.search(r"_copy\d+$", name):
        return "cells", "clock gate copies"
    if re.match(r"scan_(in|out)_buffer\d+$", name):
        return "cells", "scan chain buffers"
    if re.match(r"port_buffer\d*$", name):
        return "cells", "input buffers at the pins"
    if re.match(r"(input|output)\d+$", name):
        return "cells", "port buffers"
    if re.match(r"hold\d+$", name):
        return "cells", "hold buffers"
    if match := re.match(rf"({'|'.join(REPAIR_KINDS)})\d+$", name):
        return "cells", f"repair ({match[1]})"
    return "cells", "added, origin unknown"


def cell_area(lefs, master):
    """Area in nm2, so that sums are exact."""
    width, height = lefs[master][:2]
    return width * height


def main():
    parser = argparse.ArgumentParser(description="Count the cells of the final layout by origin.")
    parser.add_argument("defs", nargs="+", help="stage DEFs in flow order, the final layout last")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--masters", help="TSV of the final layout's cells by master")
    args = parser.parse_args()

    # Read the libraries, the netlist and the stages
    try:
        lefs = read_lefs(args.lefs.split())
        print(f"layout cells: {len(lefs)} masters in {len(args.lefs.split())} LEFs")
        synthesized = read_netlist(args.netlist)
        print(f"layout cells: {len(synthesized)} cells in {args.netlist}")
        stages = []
        for path in args.defs:
            stage = os.path.basename(path).removesuffix(".def")
            components = read_components(path)
            stages.append((stage, components))
            print(f"layout cells: {stage:18} {len(components):7} cells in {path}")
    except (OSError, ReadError, ValueError) as error:
        fail(error)
    if len({stage for stage, _ in stages}) != len(stages):
        fail("a stage is given twice")
    missing = sorted({master for _, components in stages for master in components.values()} - lefs.keys())
    if missing:
        fail(f"no LEF SIZE for {', '.join(missing[:5])}")

    # Report each stage against the one before
    before = synthesized
    for stage, components in stages:
        added = sum(1 for name in components if name not in before)
        removed = sum(1 for name in before if name not in components)
        changed = sum(1 for name, master in components.items() if before.get(name, master) != master)
        print(f"layout cells: {stage:18} {added:7} added, {removed:6} removed, {changed:6} given another master")
        before = components

    # Count the cells by origin, each at the stage where its name, or its new master, first holds
    final_stage, final = stages[-1]
    rows = collections.defaultdict(lambda: [0, 0])
    unknown = []
    for name, master in final.items():
        section, kind = origin(name, master, synthesized.get(name))
        if name in synthesized and synthesized[name] == master:
            stage = "1_synth"
        elif name in synthesized:
            stage = next(stage for stage, components in stages if components.get(name, master) != synthesized[name])
        else:
            stage = final_stage
            for earlier, components in reversed(stages[:-1]):
                if name not in components:
                    break
                stage = earlier
        if kind == "added, origin unknown":
            unknown.append(name)
        rows[section, kind, stage][0] += 1
        rows[section, kind, stage][1] += cell_area(lefs, master)
    if unknown:
        print(f"layout cells: {len(unknown)} added cells of unknown origin, such as {', '.join(unknown[:5])}")

    # Count the removed cells of synthesis by the stage where they went
    for name, master in synthesized.items():
        if name in final:
            continue
        gone = next(stage for stage, components in stages if name not in components)
        if re.match(r"(BUF|INV|HB\d)", master):
            kind = "removed buffers and inverters"
        elif master.startswith("TIE"):
            kind = "removed tie cells"
        else:
            kind = "removed logic"
        rows["removed", kind, gone][0] += 1
        rows["removed", kind, gone][1] += cell_area(lefs, master)

    # Sort the final layout's hold buffers by the pins that their chains end on
    # Each hold buffer's output is followed through further hold buffers to the first pins that are not
    # a hold buffer's input; a buffer counts under the kind of those pins, or as mixed.
    try:
        _, connections = read_components(args.defs[-1], nets=True)
    except (OSError, ReadError, ValueError) as error:
        fail(error)
    holds = {name for name in final if origin(name, final[name], synthesized.get(name))[1] == "hold buffers"}
    loads = {}
    for _, _, pins in connections:
        drivers = [pin for pin in pins if pin[0] in holds and pin[1] == "Y"]
        for driver in drivers:
            loads[driver[0]] = [pin for pin in pins if pin != driver]
    ends_by_kind = collections.defaultdict(set)
    hold_rows = collections.defaultdict(lambda: [0, 0])
    for name in sorted(holds):
        if name not in loads:
            fail(f"hold buffer {name} drives no net in {args.defs[-1]}")
        ends = set()
        pending = [name]
        seen = set()
        while pending:
            buffer = pending.pop()
            if buffer in seen:
                continue
            seen.add(buffer)
            for instance, pin in loads.get(buffer, []):
                if instance in holds and pin == "A":
                    pending.append(instance)
                else:
                    ends.add((instance, pin))
        kinds = set()
        for instance, pin in ends:
            master = final.get(instance, "")
            if instance == "PIN":
                kinds.add("output ports")
            elif master.startswith("SDF") and pin == "SI":
                kinds.add("scan inputs (SI)")
            elif master.startswith("SDF") and pin == "D":
                kinds.add("data inputs (D)")
            elif master.startswith("fakeram"):
                kinds.add("SRAM inputs")
            elif master.startswith("ICG"):
                kinds.add("clock-gate enables")
            else:
                kinds.add("other register or cell inputs")
        kind = kinds.pop() if len(kinds) == 1 else ("no load" if not kinds else "mixed ends")
        for end in ends:
            ends_by_kind[kind].add(end)
        hold_rows[kind][0] += 1
        hold_rows[kind][1] += cell_area(lefs, final[name])
    for kind, (cells, area) in hold_rows.items():
        rows["hold", f"ending on {kind}", final_stage] = [cells, area]

    # Check the classes against the totals by master
    by_master = collections.Counter(final.values())
    total_cells = sum(by_master.values())
    total_area = sum(count * cell_area(lefs, master) for master, count in by_master.items())
    kept = [(key, value) for key, value in rows.items() if key[0] not in ("removed", "hold")]
    class_cells = sum(value[0] for _, value in kept)
    class_area = sum(value[1] for _, value in kept)
    if class_cells != total_cells or class_area != total_area:
        fail(f"the classes hold {class_cells} cells and {class_area / 1e6:.3f} um2, but the layout has "
             f"{total_cells} cells and {total_area / 1e6:.3f} um2 by master")
    kept_synthesized = sum(1 for name in final if name in synthesized)
    removed = sum(value[0] for key, value in rows.items() if key[0] == "removed")
    hold_cells = sum(value[0] for key, value in rows.items() if key[0] == "hold")
    if hold_cells != len(holds):
        fail(f"{hold_cells} hold buffers sorted by their ends, but the layout has {len(holds)}")
    if kept_synthesized + removed != len(synthesized):
        fail(f"{kept_synthesized} kept and {removed} removed cells do not make the {len(synthesized)} of synthesis")

    # Write the table
    stage_order = ["1_synth"] + [stage for stage, _ in stages]
    lines = [f"# generated-by: scripts/layout_cell_origins.py from {final_stage}.def and {len(stages) - 1} earlier stages",
             "section\torigin\tstage\tcells\tarea_um2"]

    def add(section, kind, stage, cells, area):
        lines.append(f"{section}\t{kind}\t{stage}\t{cells}\t{area / 1e6:.3f}")

    for section in ("cells", "apart", "total", "removed", "hold"):
        if section == "total":
            for part in ("cells", "apart"):
                add("total", part, final_stage, sum(value[0] for key, value in kept if key[0] == part),
                    sum(value[1] for key, value in kept if key[0] == part))
            add("total", "all", final_stage, total_cells, total_area)
            continue
        keys = sorted((key for key in rows if key[0] == section), key=lambda key: (stage_order.index(key[2]), key[1]))
        for key in keys:
            add(*key, *rows[key])
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    if args.masters:
        with open(args.masters, "w") as table:
            table.write(f"# generated-by: scripts/layout_cell_origins.py from {final_stage}.def\nmaster\tcells\tarea_um2\n")
            for master, count in sorted(by_master.items()):
                table.write(f"{master}\t{count}\t{count * cell_area(lefs, master) / 1e6:.3f}\n")
    for line in lines[2:]:
        section, kind, stage, cells, area = line.split("\t")
        print(f"layout cells: {section:8} {kind:31} {stage:18} {cells:>7} {area:>10} um2")
    for kind in sorted(ends_by_kind):
        print(f"layout cells: hold chains ending on {kind}: {hold_rows[kind][0]} buffers before "
              f"{len(ends_by_kind[kind])} pins")
    print(f"layout cells: {total_cells} cells, {total_area / 1e6:.3f} um2, in {len(kept)} classes; "
          f"{removed} cells of synthesis removed; wrote {args.out}")


if __name__ == "__main__":
    main()
