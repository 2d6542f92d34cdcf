#!/bin/sh
# Equivalence job set-up
#
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real folder with every input one folder below it.
#
# Set EQ_FAULT to an instance name, or to "auto", to plant a fault in the copy
# of the netlist: that gate takes its dual function, and the proof must fail.
#
# Set EQ_GOLDEN to the synthesized netlist to prove a layout netlist against it
# rather than against the RTL. The routed netlist holds clock-gate copies and
# repaired logic that the RTL reference could not be paired with in 1,500 s;
# against the synthesized netlist, which equivalence-synth proves equal to the
# RTL, the proof took three minutes.

set -e
if [ $# -lt 4 ]; then
  echo "usage: eqcheck_prepare.sh NETLIST WORK STAGES RTL_FILES [LAYERS]"
  exit 1
fi
netlist=$1
work=$(realpath "$2")
stages=$3
rtl_files=$4
layers=$5
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Inputs
for file in "$netlist" "$stages/hints.lec" "$stages/ladder.txt" $rtl_files; do
  if [ ! -f "$file" ]; then
    echo "eqcheck: missing input $file"
    exit 1
  fi
done
mkdir -p "$work/in"

# List the slow corner of every Vt, macros last
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib"
for lib in $libs; do
  if [ ! -f "$lib" ]; then
    echo "eqcheck: missing library $lib"
    exit 1
  fi
done

if [ -n "${EQ_GOLDEN:-}" ]; then
  echo "eqcheck: taking $EQ_GOLDEN as the reference"
  python3 - "$EQ_GOLDEN" "$work/in/ref.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module fulton_eq")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end])
body = re.sub(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", text[end:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body)
PYTHON
  : > "$work/in/ref.findings"
  echo "/* no boxes beyond the macros' Liberty views */" > "$work/in/ref.v.boxes"
else
# Write the reference without the scan outputs, which the RTL ties low
  echo "eqcheck: writing the reference from the RTL"
  lib_words=""
  for lib in $libs; do lib_words="$lib_words --lib $lib"; done
  parameter=""
  if [ -n "$layers" ]; then parameter="-G LAYERS=$layers"; fi
  if ! gatesyn ref --top fulton_eq $lib_words $parameter --remove-port scan_out \
      --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1; then
    tail -5 "$work/ref.log"
    echo "eqcheck: no reference, see $work/ref.log"
    exit 1
  fi
fi

# Copy the netlist with scan_out turned into an inner wire, and plant the fault if asked
echo "eqcheck: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" "$stages/ladder.txt" "${EQ_FAULT:-}" <<'PYTHON'
import re, sys
source, target, ladder, fault = sys.argv[1:5]
text = open(source).read()
start = text.index("module fulton_eq")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end])
body = re.sub(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", text[end:], count=1)
text = text[:start] + header + body

# Registers of the netlist against those that the stages record
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
flops = set()
for cell, name in instance.findall(text):
    if re.match(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_", cell):
        flops.add(name.lstrip("\\"))
kept = set()
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 3 and fields[1] == "kept":
        kept.add(fields[2])
missing = sorted(kept - flops)
extra = sorted(flops - kept)
print(f"eqcheck: {len(flops)} registers in the netlist, {len(kept)} kept by synthesis")
if missing or extra:
    print(f"eqcheck: the netlist and the stages come from different synthesis runs: "
          f"{len(missing)} registers of the stages are missing, {len(extra)} are new, such as "
          + ", ".join((missing + extra)[:4]))
    sys.exit(1)

# Fault: one gate takes its dual function, pins unchanged. The automatic pick feeds the D pin
# of an apb_rdata register, so the change reaches a port one clock later: a fault that hides
# behind a synchronizer can leave the search without an answer.
if fault:
    duals = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2",
             "XOR2": "XNOR2", "XNOR2": "XOR2"}
    gate = re.compile(r"^(\s*)(N?AND2|N?OR2|XN?OR2)(x\w+_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
    register = re.compile(r"^\s*(?:DFF|SDF)\w*_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
    register_data = set()
    for name, pins in register.findall(text):
        data = re.search(r"\.D\(([^()]*)\)", pins)
        if data and name.lstrip("\\").startswith("u_apb_regs.apb_rdata["):
            register_data.add(data.group(1).strip())
    chosen = None
    for match in gate.finditer(text):
        output = re.search(r"\.Y\(([^()]*)\)", match.group(6))
        if fault == "auto" and output and output.group(1).strip() in register_data:
            chosen = match
            break
        if match.group(5).lstrip("\\") == fault:
            chosen = match
            break
    if chosen is None:
        print(f"eqcheck: no two-input gate to fault ({fault})")
        sys.exit(1)
    old = chosen.group(2) + chosen.group(3)
    new = duals[chosen.group(2)] + chosen.group(3)
    text = text[:chosen.start(2)] + new + text[chosen.end(3):]
    print(f"eqcheck: fault planted: {chosen.group(5)} {old} -> {new}")

open(target, "w").write(text)
PYTHON
if grep -q '^\s*output\s*\[16:0\]\s*scan_out' "$work/in/net.v"; then
  echo "eqcheck: scan_out is still an output of $work/in/net.v"
  exit 1
fi

# Copy the synthesis stages that guide the proof
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  echo "eqcheck: the reference holds x or open cases, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | head -20
  golden_x=dont_care
fi

# Write the job
list=$(printf "'%s', " $libs | sed 's/, $//')
if [ -n "${EQ_GOLDEN:-}" ]; then
  sed -e "s|LIBERTY_FILES|$list|" -e "/^hints:/d" tools/eqcheck_job.yaml > "$work/job.yaml"
else
  sed -e "s|LIBERTY_FILES|$list|" -e "s|^golden_x: free|golden_x: $golden_x|" tools/eqcheck_job.yaml > "$work/job.yaml"
fi
echo "eqcheck: job written to $work/job.yaml"
