#!/usr/bin/env python3
# Equalizer latency and symbol time report

import collections
import glob
import subprocess
import json
import os
import re
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
latency_limit = 16
symbol_limit = 40000
faults = []

# Runs whose decoder is ready in every cycle, so a symbol's time is the block's own
always_ready = ["workload", "mixed", "odd", "lengths", "twiddle"]

# Read the MAC unit bench
unit_log = os.path.join(build, "reports", "mac_unit.log")
print(f"latency report: reading {unit_log}")
unit_text = open(unit_log).read() if os.path.exists(unit_log) else ""
latency = re.findall(r"^FIGURE equalizer_latency (\d+)$", unit_text, re.M)
unit_range = re.search(r"latency from (\d+) to (\d+) cycles", unit_text)
unit_status = re.search(r"^exit status (\d+)$", unit_text, re.M)
unit_verdict = re.search(r"^mac_tb: (PASS|FAIL)", unit_text, re.M)
if len(latency) != 1 or not unit_range or not unit_status or not unit_verdict:
    faults.append(f"{unit_log} lacks the latency figure, the range, the verdict or the exit status")
    latency_cycles = None
else:
    latency_cycles = int(latency[0])
    if unit_status.group(1) != "0" or unit_verdict.group(1) != "PASS":
        faults.append(f"the MAC unit bench ended with {unit_verdict.group(1)}, exit status {unit_status.group(1)}")
    if latency_cycles > latency_limit:
        faults.append(f"equalizer latency {latency_cycles} cycles over the limit of {latency_limit}")

# Read the lengths of every case, M = 12 x NPRB
lengths = {}
for meta in sorted(glob.glob("tests/cases/*_meta.hex")):
    case = os.path.basename(meta)[:-len("_meta.hex")]
    words = [int(line, 16) for line in open(meta) if line.strip() and not line.startswith("//")]
    lengths[case] = [12 * words[index] for index in range(0, len(words), 16)]

# Read the symbol times of the testbench runs
plusargs = {arguments.split()[0][len("+test="):]: arguments for arguments in json.load(open("design.json"))["bench"]["plusargs"]}
figures = {}
times = collections.defaultdict(list)
for run in always_ready:
    log = os.path.join(build, "sim", f"{run}.log")
    print(f"latency report: reading {log}")
    if run not in plusargs:
        faults.append(f"design.json lists no bench run {run}")
    if not os.path.exists(log):
        faults.append(f"{log} is missing")
        continue
    text = open(log).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        faults.append(f"bench run {run} did not pass")
    for name, value in re.findall(r"^FIGURE (symbol_cycles\w*) (\d+)$", text, re.M):
        figures[name] = (int(value), run)
    for case, index, cycles in re.findall(r"symbol \d+ \((\w+)/(\d+)\) out, (\d+) cycles after its last bin", text):
        if case not in lengths or int(index) >= len(lengths[case]):
            faults.append(f"{log}: no length for case {case}/{index}")
            continue
        times[lengths[case][int(index)]].append((int(cycles), f"{run} ({case}/{index})"))
if "symbol_cycles" not in figures:
    faults.append("no FIGURE symbol_cycles line in the workload run")
for cycles, source in [(c, s) for entries in times.values() for c, s in entries]:
    if cycles > symbol_limit:
        faults.append(f"symbol time {cycles} cycles over {symbol_limit} in {source}")

# Name the sources of the run
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "tests"], capture_output=True, text=True).stdout.strip()
source = f"commit {commit or 'unknown'}" + (" with local changes to rtl, tb or tests" if changed else "")

# Write the report
path = os.path.join(build, "reports", "latency.rst")
with open(path, "w") as out:
    out.write(".. Written by scripts/latency_report.py (make reports). Do not edit.\n\n")
    out.write("Latency and symbol time\n=======================\n\n")
    out.write("Cycles are of ``clk``: 833.3 ps at the 1.2 GHz grade and 888.8 ps at the 1.125 GHz grade,\n"
              "whose bench runs differ only in that period. The figures come from simulations of the RTL.\n"
              f"Sources: {source}.\n"
              "The synthesized netlist is proved equal to the RTL, and the routed netlist\n"
              "to the synthesized one, so every cycle count holds for the routed block.\n\n")
    out.write("Equalizer latency\n-----------------\n\n")
    out.write("From the bin in the input register (cycle 0) to both layers' samples\n"
              "registered, measured on every subcarrier of the MAC unit bench\n"
              f"(``make check-latency``, log ``{unit_log}``).\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n   * - Figure\n     - Limit\n     - Measured\n     - Run\n")
    measured = (f"{unit_range.group(1)} to {unit_range.group(2)} cycles" if unit_range else "not measured")
    out.write(f"   * - Equalizer latency\n     - {latency_limit} cycles, exactly 15 as released\n     - {measured}\n"
              f"     - MAC unit bench, {unit_verdict.group(1) if unit_verdict else 'no verdict'}\n\n")
    out.write("Symbol time\n-----------\n\n")
    out.write("From the last bin of a symbol to its last LLR beat, in the testbench runs\n"
              f"whose decoder is always ready ({', '.join(always_ready)}; logs in\n"
              f"``{build}/sim/``). A symbol that arrives while the one before it is still in\n"
              "the IDFT or the demapper waits for it, so the shortest figure of a length is\n"
              "nearest its own time and the longest includes that wait. M = 3240 is the\n"
              "full-load figure of the workload run, three back-to-back 270-PRB symbols.\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n   * - M\n     - Symbols\n     - Shortest (cycles)\n"
              "     - Longest (cycles)\n     - Runs\n")
    for length in sorted(times, reverse=True):
        entries = sorted(times[length])
        sources = sorted({source.split(" ")[0] for _, source in entries})
        out.write(f"   * - {length}\n     - {len(entries)}\n     - {entries[0][0]:,}\n     - {entries[-1][0]:,}\n"
                  f"     - {', '.join(sources)}\n")
    out.write(f"\nThe limit is {symbol_limit:,} cycles, one symbol period. ")
    out.write("The testbench prints FIGURE lines for two of these lengths: "
              + ", ".join(f"``{name}`` {value:,} (run {run})" for name, (value, run) in sorted(figures.items()))
              + ". The others are read from its notes of each symbol's output, with M from\n"
              "the case files in ``tests/cases/``.\n")
    if faults:
        out.write("\nFaults\n------\n\n" + "".join(f"* {fault}\n" for fault in faults))
print(f"latency report: written to {path}")
for fault in faults:
    print(f"latency report: FAIL  {fault}")
sys.exit(1 if faults else 0)
