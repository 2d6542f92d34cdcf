#!/usr/bin/env python3
# Clock gate coverage and enable duty

import argparse
import collections
import re
import sys

clock_ports = ("clk", "apb_clk")
reset_ports = {"clk": "rst_n", "apb_clk": "apb_rst_n"}

group_order = [
    "u_idft.u_twiddle",
    "u_idft.u_butterfly",
    "u_idft rest",
    "u_demap",
    "u_scale",
    "bin buffer read",
    "bin buffer rest",
    "u_mac",
    "u_weights",
    "u_ingest",
    "u_symbol_control",
    "u_apb_regs",
    "rest",
]
group_totals = {
    "u_idft": ["u_idft.u_twiddle", "u_idft.u_butterfly", "u_idft rest"],
    "bin buffers": ["bin buffer read", "bin buffer rest"],
    "equalizer": ["u_mac", "u_weights", "u_ingest"],
}

# Registers that take the macro read data or select it for the IDFT and demap reads
bin_read_registers = re.compile(
    r"^g_layer\[\d+\]\.g_buffer\.u_bin_buffer\."
    r"(g_macro\[\d+\]\.(read_data_q|read_valid)|idft_half_q|demap_half_q|demap_part|demap_part_late_n|demap_part_q)(\[|\$|$)")


def register_group(name):
    if name.startswith("u_idft.u_twiddle."):
        return "u_idft.u_twiddle"
    if name.startswith("u_idft.u_butterfly."):
        return "u_idft.u_butterfly"
    if name.startswith("u_idft."):
        return "u_idft rest"
    if re.match(r"g_layer\[\d+\]\.g_buffer\.u_bin_buffer\.", name):
        return "bin buffer read" if bin_read_registers.match(name) else "bin buffer rest"
    for prefix in ("u_demap", "u_scale", "u_mac", "u_weights", "u_ingest", "u_symbol_control", "u_apb_regs"):
        if name.startswith(prefix + "."):
            return prefix
    return "rest"


def register_base(name):
    """Register name without bit indices and the synthesis suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def read_models(paths):
    """Output pins of each cell and macro, from its Verilog model."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                words = re.sub(r"\b(logic|wire|reg)\b", " ", words)
                names.update(re.findall(r"\b(\w+)\b", words))
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    print(f"gate_duty: reading {path}", file=sys.stderr)
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"gate_duty: no module in {path}")
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(module.group(3)):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        if cell not in outputs:
            sys.exit(f"gate_duty: no model of {cell} ({name})")
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin in outputs[cell] & pins.keys():
            net = pins[pin]
            if not net.startswith("{"):
                drivers[net] = (name, pin)
    if re.search(r"^\s+assign\b", module.group(3), re.M):
        sys.exit(f"gate_duty: {path} holds assign statements, which this script does not follow")
    print(f"gate_duty: {len(instances)} instances, {len(drivers)} driven nets", file=sys.stderr)
    return instances, drivers


def is_gate(cell):
    return cell.startswith("ICG")


def is_register(cell):
    return re.match(r"(S?DFF|DHL|DLL|ASYNC_DFF)", cell) is not None


def trace_clock(net, instances, drivers):
    """Follow a clock net back through buffers and inverters to a gate or a port."""
    inversions = 0
    while True:
        net = net.lstrip("\\").strip()
        if net in clock_ports:
            return None, net, inversions
        if net not in drivers:
            return None, f"undriven {net}", inversions
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_gate(cell) and pin == "GCLK":
            return name, None, inversions
        if re.match(r"(BUF|HB\d|INV|CKINV)", cell):
            if cell.startswith(("INV", "CKINV")):
                inversions += 1
            net = pins["A"]
            continue
        return None, f"{cell} {name}", inversions


def clock_table(instances, drivers):
    """Each register's chain of gates, nearest first, and each gate's root clock."""
    gates = {}
    for name, (cell, pins) in instances.items():
        if is_gate(cell):
            upstream, root, inversions = trace_clock(pins["CLK"], instances, drivers)
            gates[name] = {"upstream": upstream, "root": root, "inversions": inversions,
                           "enable": pins.get("ENA", ""), "test": pins.get("SE", ""), "output": pins.get("GCLK", ""),
                           "registers": [], "all_registers": []}
    for name, gate in gates.items():
        chain = [name]
        while gates[chain[-1]]["upstream"]:
            chain.append(gates[chain[-1]]["upstream"])
        gate["chain"] = chain
        gate["root"] = gates[chain[-1]]["root"]
    registers = []
    for name, (cell, pins) in instances.items():
        if not is_register(cell):
            continue
        gate, root, inversions = trace_clock(pins["CLK"], instances, drivers)
        chain = gates[gate]["chain"] if gate else []
        if gate:
            root = gates[gate]["root"]
            gates[gate]["registers"].append(name)
            for member in chain:
                gates[member]["all_registers"].append(name)
        registers.append({"name": name, "cell": cell, "group": register_group(name),
                          "gate": gate, "chain": chain, "root": root, "inversions": inversions})
    return registers, gates


def gate_group(name, gate):
    """Group of a gate: that of most of its registers, or of its own name."""
    groups = collections.Counter(register_group(register) for register in gate["all_registers"])
    if groups:
        return groups.most_common(1)[0][0]
    return register_group(name)


def gate_label(name, gate):
    """Register names behind a gate, for the per-gate list."""
    bases = collections.Counter(pattern(register_base(register)) for register in gate["registers"])
    return ", ".join(f"{base} ({count})" for base, count in bases.most_common(3)) + (
        f", {len(bases) - 3} more" if len(bases) > 3 else "")


def verilog_reference(net):
    net = net.strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
        return net
    if net.startswith("\\"):
        return f"bench.dut.{net} "
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?(\.[A-Za-z_]\w*(\[\d+\])?)*", net):
        return f"bench.dut.{net}"
    sys.exit(f"gate_duty: enable net {net} can't be referenced")


def write_monitor(args):
    outputs = read_models(args.models)
    instances, drivers = read_netlist(args.netlist, outputs)
    registers, gates = clock_table(instances, drivers)

    # At RTL the instantiated gates are reached by their own hierarchical names.
    if args.rtl:
        gates = {name: gate for name, gate in gates.items() if name.endswith(".u_icg")}
        for name, gate in gates.items():
            gate["enable"] = f"{name}.ENA"
            gate["output"] = f"{name}.GCLK"
            gate["chain"] = [name]
    lines = [
        f"// Clock gate enable counters of {'the RTL gates of ' if args.rtl else ''}{args.netlist.split('/')[-1]}",
        "// Generated by scripts/gate_duty.py monitor",
        "",
        "`timescale 1ns / 1ps",
        "",
        f"module {args.top};",
        "",
        "  fulton_eq_tb bench ();",
        "",
    ]
    for clock in clock_ports:
        names = sorted(name for name in gates if gates[name]["root"] == clock)
        if not names:
            continue
        index = {name: position for position, name in enumerate(names)}
        reset = reset_ports[clock]
        count = len(names)
        lines += [
            f"  // {clock} gates",
            f"  logic [{count - 1}:0] {clock}_enable;",
            f"  logic [{count - 1}:0] {clock}_pass;",
            f"  longint {clock}_run_cycles = 0;",
            f"  longint {clock}_reset_cycles = 0;",
            f"  longint {clock}_run_high [{count}];",
            f"  longint {clock}_run_pass [{count}];",
            f"  longint {clock}_run_unknown [{count}];",
            f"  longint {clock}_reset_high [{count}];",
            f"  longint {clock}_run_edges [{count}];",
            "",
        ]
        for name in names:
            lines.append(f"  assign {clock}_enable[{index[name]}] = {verilog_reference(gates[name]['enable'])};")
        lines.append("")

        # A gate behind another passes an edge only when every gate of its chain is open.
        for name in names:
            terms = " & ".join(f"{clock}_enable[{index[member]}]" for member in gates[name]["chain"])
            lines.append(f"  assign {clock}_pass[{index[name]}] = {terms};")
        lines += [
            "",
            f"  initial begin",
            f"    for (int gate = 0; gate < {count}; gate++) begin",
            f"      {clock}_run_high[gate] = 0;",
            f"      {clock}_run_pass[gate] = 0;",
            f"      {clock}_run_unknown[gate] = 0;",
            f"      {clock}_reset_high[gate] = 0;",
            f"      {clock}_run_edges[gate] = 0;",
            f"    end",
            f"  end",
            "",
            f"  // count the {clock} edges with each enable high, in and out of reset",
            f"  always @(posedge bench.{clock}) begin",
            f"    if (bench.{reset} === 1'b1) begin",
            f"      {clock}_run_cycles++;",
            f"      for (int gate = 0; gate < {count}; gate++) begin",
            f"        if ({clock}_enable[gate] === 1'b1) {clock}_run_high[gate]++;",
            f"        else if ({clock}_enable[gate] !== 1'b0) {clock}_run_unknown[gate]++;",
            f"        if ({clock}_pass[gate] === 1'b1) {clock}_run_pass[gate]++;",
            f"      end",
            f"    end else begin",
            f"      {clock}_reset_cycles++;",
            f"      for (int gate = 0; gate < {count}; gate++) begin",
            f"        if ({clock}_enable[gate] === 1'b1) {clock}_reset_high[gate]++;",
            f"      end",
            f"    end",
            f"  end",
            "",
            f"  // count the edges that leave each {clock} gate, as a check of the enable counts",
        ]
        for name in names:
            lines.append(f"  always @(posedge {verilog_reference(gates[name]['output'])}) "
                         f"if (bench.{reset} === 1'b1) {clock}_run_edges[{index[name]}]++;")
        lines.append("")
    lines.append("  // print the counts at the end of the run")
    lines.append("  final begin")
    for clock in clock_ports:
        names = sorted(name for name in gates if gates[name]["root"] == clock)
        if not names:
            continue
        lines.append(f'    $display("DUTY cycles {clock} %0d %0d", {clock}_run_cycles, {clock}_reset_cycles);')
        for position, name in enumerate(names):
            lines.append(f'    $display("DUTY gate {name} {clock} %0d %0d %0d %0d %0d", {clock}_run_high[{position}], '
                         f"{clock}_run_pass[{position}], {clock}_run_unknown[{position}], {clock}_reset_high[{position}], "
                         f"{clock}_run_edges[{position}]);")
    lines += ["  end", "", "endmodule", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"gate_duty: wrote {len(gates)} counters to {args.output}", file=sys.stderr)


def read_counts(path):
    cycles = {}
    counts = {}
    for line in open(path):
        words = line.split()
        if words[:2] == ["DUTY", "cycles"]:
            cycles[words[2]] = (int(words[3]), int(words[4]))
        elif words[:2] == ["DUTY", "gate"]:
            counts[words[2]] = (words[3], *(int(word) for word in words[4:9]))
    return cycles, counts


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = lambda cells: "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"
    return "\n".join([line(header), "|" + "|".join("-" * (width + 2) for width in widths) + "|"] + [line(row) for row in rows])


def weighted(pairs):
    """Mean and range of (duty, weight) pairs, as text; None where a duty is missing."""
    if not pairs:
        return ["-", "-"]
    if any(duty is None for duty, _ in pairs):
        return ["not measured", "-"]
    total = sum(weight for _, weight in pairs)
    mean = sum(duty * weight for duty, weight in pairs) / total if total else 0.0
    low = min(duty for duty, _ in pairs)
    high = max(duty for duty, _ in pairs)
    return [f"{100 * mean:.1f}", f"{100 * low:.1f} to {100 * high:.1f}"]


def load(spec, outputs):
    label, rest = spec.split("=", 1)
    netlist, log = rest.split(",", 1)
    instances, drivers = read_netlist(netlist, outputs)
    registers, gates = clock_table(instances, drivers)
    cycles, counts = read_counts(log) if log else ({}, {})
    if log and not cycles:
        print(f"gate_duty: {log} holds no counts, so {label} has no duty", file=sys.stderr)
    missing = [name for name in gates if cycles and name not in counts]
    if missing:
        sys.exit(f"gate_duty: {log} lacks {len(missing)} gates, such as {missing[0]}")
    for name, gate in gates.items():
        gate["group"] = gate_group(name, gate)
        gate["rtl"] = name.endswith(".u_icg")
        gate["duty"] = gate["enable_duty"] = gate["reset_duty"] = None
        gate["unknown"] = gate["reset_high"] = gate["edges"] = None
        if name in counts:
            clock, high, passed, unknown, reset_high, edges = counts[name]
            run, reset = cycles[clock]
            gate["enable_duty"] = high / run if run else None
            gate["duty"] = passed / run if run else None
            gate["reset_duty"] = reset_high / reset if reset else None
            gate["unknown"] = unknown
            gate["reset_high"] = reset_high
            gate["edges"] = edges
            gate["high"] = high
    if counts:
        differ = [name for name in gates if gates[name]["edges"] != counts[name][2]]
        print(f"gate_duty: {label}: {len(gates) - len(differ)} gates passed as many edges as their enables allow, "
              f"{len(differ)} differ", file=sys.stderr)
        for name in differ[:10]:
            print(f"gate_duty:   {name}: {gates[name]['edges']} edges, {counts[name][2]} cycles enabled", file=sys.stderr)
    unresolved = [register for register in registers if not register["gate"] and register["root"] not in clock_ports]
    print(f"gate_duty: {label}: {len(registers)} registers, {len(gates)} gates, "
          f"{len(unresolved)} registers with no gate or clock port found", file=sys.stderr)
    for register in unresolved[:10]:
        print(f"gate_duty:   {register['name']}: {register['root']}", file=sys.stderr)
    return {"label": label, "registers": registers, "gates": gates, "cycles": cycles}


def report(args):
    outputs = read_models(args.models)
    netlists = [load(spec, outputs) for spec in args.netlist]
    if args.record:
        check_record(args.record, netlists[-1])
    if args.rtl_log:
        check_rtl(args.rtl_log, netlists)
    out = []

    # list the run length
    for netlist in netlists:
        for clock, (run, reset) in sorted(netlist["cycles"].items(), reverse=True):
            out.append(f"{netlist['label']}: {run} {clock} cycles out of reset and {reset} in reset")
    out.append("")

    # tabulate the registers behind a gate by group
    header = ["Group", "Registers"]
    for netlist in netlists:
        header += [f"Gated {netlist['label']}", "%", "Gates", "Duty %", "Range %"]
    rows = []
    for group in group_order + list(group_totals) + ["all"]:
        members = group_totals.get(group, [group]) if group != "all" else group_order
        row = [group, None]
        for netlist in netlists:
            chosen = [register for register in netlist["registers"] if register["group"] in members]
            gated = [register for register in chosen if register["gate"]]
            gate_names = {member for register in gated for member in register["chain"]}
            weights = collections.Counter(register["gate"] for register in gated)
            row[1] = len(chosen) if row[1] is None else row[1]
            row += [len(gated), percent(len(gated), len(chosen)), len(gate_names)]
            row += weighted([(netlist["gates"][gate]["duty"], weight) for gate, weight in weights.items()])
        rows.append(row)
    out += ["Registers behind a clock gate, by group (duty weighted by registers)", "", table(header, rows), ""]

    # tabulate the RTL gates by instance prefix
    header = ["RTL gate", "Gates", "Registers"]
    for netlist in netlists:
        header += [f"Duty {netlist['label']} %", "Range %", "High in reset %"]
    prefixes = collections.OrderedDict()
    for name in sorted(netlists[0]["gates"]):
        if netlists[0]["gates"][name]["rtl"]:
            prefixes.setdefault(pattern(name[:-len(".u_icg")]), []).append(name)
    rows = []
    for prefix, names in prefixes.items():
        row = [prefix, len(names), sum(len(netlists[0]["gates"][name]["all_registers"]) for name in names)]
        for netlist in netlists:
            gates = [netlist["gates"][name] for name in names if name in netlist["gates"]]
            row += weighted([(gate["enable_duty"], len(gate["all_registers"])) for gate in gates])
            reset = [gate["reset_duty"] for gate in gates]
            row.append(f"{100 * min(reset):.1f}" if reset and None not in reset else "-")
        rows.append(row)
    out += ["RTL clock gates by instance prefix (duty weighted by the registers behind each)", "",
            table(header, rows), ""]

    # tabulate the synthesized gates by group and register name
    last = netlists[-1]
    families = collections.defaultdict(list)
    for name, gate in last["gates"].items():
        if not gate["rtl"]:
            bases = collections.Counter(pattern(register_base(register)) for register in gate["registers"])
            family = bases.most_common(1)[0][0] if bases else "(none)"
            behind = pattern(gate["chain"][1]) if len(gate["chain"]) > 1 else "clock port"
            families[(gate["group"], family, behind)].append(name)
    header = ["Group", "Register", "Behind", "Gates", "Registers", "Enable %", "Range %", "Pass %", "Range %"]
    rows = []
    for (group, family, behind), names in sorted(
            families.items(), key=lambda item: (group_order.index(item[0][0]), -sum(
                len(last["gates"][name]["registers"]) for name in item[1]))):
        gates = [last["gates"][name] for name in names]
        weights = [len(gate["registers"]) for gate in gates]
        rows.append([group, family, behind, len(names), sum(weights)]
                    + weighted([(gate["enable_duty"], weight) for gate, weight in zip(gates, weights)])
                    + weighted([(gate["duty"], weight) for gate, weight in zip(gates, weights)]))
    out += [f"Synthesized clock gates of {last['label']}, by the register that most of each gate drives", "",
            table(header, rows), ""]

    # count the idle and the busy gates
    for netlist in netlists:
        pairs = [(gate["duty"], len(gate["registers"]), name) for name, gate in netlist["gates"].items()
                 if gate["duty"] is not None and gate["registers"]]
        if not pairs:
            continue
        total = sum(weight for _, weight, _ in pairs)
        for title, chosen in (("under 25%", [pair for pair in pairs if pair[0] < 0.25]),
                              ("over 90%", [pair for pair in pairs if pair[0] > 0.9])):
            weight = sum(weight for _, weight, _ in chosen)
            out.append(f"{netlist['label']}: {len(chosen)} gates with {weight} registers "
                       f"({percent(weight, total)}% of the gated registers) pass {title} of the edges")
        unknown = [name for name, gate in netlist["gates"].items() if gate["unknown"]]
        out.append(f"{netlist['label']}: {len(unknown)} gates saw an unknown enable out of reset")
    out.append("")

    text = "\n".join(["Generated by scripts/gate_duty.py report", ""] + out)
    print(text)
    if args.gates:
        with open(args.gates, "w") as handle:
            handle.write("# Generated by scripts/gate_duty.py report\n")
            handle.write("netlist\tgate\tkind\tgroup\tclock\tbehind\tregisters\tenable_duty\tpass_duty\t"
                         "unknown_cycles\treset_high_cycles\tregister_names\n")
            for netlist in netlists:
                for name in sorted(netlist["gates"]):
                    gate = netlist["gates"][name]
                    duty = lambda value: f"{value:.4f}" if value is not None else "not measured"
                    behind = gate["chain"][1] if len(gate["chain"]) > 1 else gate["root"]
                    handle.write(f"{netlist['label']}\t{name}\t{'rtl' if gate['rtl'] else 'synthesized'}\t"
                                 f"{gate['group']}\t{gate['root']}\t{behind}\t{len(gate['registers'])}\t"
                                 f"{duty(gate['enable_duty'])}\t{duty(gate['duty'])}\t{gate['unknown']}\t"
                                 f"{gate['reset_high']}\t{gate_label(name, gate)}\n")
        print(f"gate_duty: wrote {args.gates}", file=sys.stderr)


def check_rtl(path, netlists):
    """Compare the enable counts of the instantiated gates with those of an RTL run."""
    cycles, counts = read_counts(path)
    if not cycles:
        sys.exit(f"gate_duty: {path} holds no counts")
    for netlist in netlists:
        same = [name for name, count in counts.items() if name in netlist["gates"]
                and netlist["cycles"].get(count[0], (None,))[0] == cycles[count[0]][0]
                and netlist["gates"][name].get("high") == count[1]]
        print(f"gate_duty: {netlist['label']}: {len(same)} of {len(counts)} RTL gates high in as many cycles "
              f"as in {path}", file=sys.stderr)


def check_record(path, netlist):
    """Compare the traced gate of each register with the gate that the register record names."""
    traced = {register["name"]: register["gate"] for register in netlist["registers"]}
    agree = differ = absent = 0
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] != "kept":
            continue
        instance, detail = fields[2], fields[5]
        named = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else None
        if instance not in traced:
            absent += 1
        elif traced[instance] == named:
            agree += 1
        else:
            differ += 1
            if differ <= 5:
                print(f"gate_duty: record names {named} before {instance}, traced {traced[instance]}", file=sys.stderr)
    print(f"gate_duty: register record: {agree} agree, {differ} differ, {absent} not in the netlist", file=sys.stderr)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
monitor = commands.add_parser("monitor")
monitor.add_argument("netlist")
monitor.add_argument("output")
monitor.add_argument("--top", default="gate_duty_top")
monitor.add_argument("--models", nargs="+", required=True)
monitor.add_argument("--rtl", action="store_true", help="count the instantiated gates in an RTL run")
summary = commands.add_parser("report")
summary.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST,LOG")
summary.add_argument("--models", nargs="+", required=True)
summary.add_argument("--record")
summary.add_argument("--gates")
summary.add_argument("--rtl-log")
args = parser.parse_args()
if args.command == "monitor":
    write_monitor(args)
else:
    report(args)
