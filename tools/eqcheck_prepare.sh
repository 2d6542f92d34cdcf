#!/bin/sh
# Equivalence job set-up
#
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real folder with every input one folder below it.

set -e
netlist=$1
work=$(realpath "$2")
stages=$3
rtl_files=$4
layers=$5
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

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

# Copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module fulton_eq")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end])
body = re.sub(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", text[end:], count=1)
open(sys.argv[2], "w").write(text[:start] + header + body)
PYTHON
if grep -q '^\s*output\s*\[16:0\]\s*scan_out' "$work/in/net.v"; then
  echo "eqcheck: scan_out is still an output of $work/in/net.v"
  exit 1
fi

# Copy the synthesis stages that guide the proof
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
sed -e "s|LIBERTY_FILES|$list|" -e "s|^golden_x: free|golden_x: $golden_x|" tools/eqcheck_job.yaml > "$work/job.yaml"
echo "eqcheck: job written to $work/job.yaml"
