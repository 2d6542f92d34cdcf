#!/bin/sh
# Cell models for the scan shift test

set -e
source_dir=$1
output=$2
if [ ! -d "$source_dir" ] || [ -z "$output" ]; then
  echo "usage: cell_models.sh PLATFORM_VERILOG_DIR OUTPUT" >&2
  exit 1
fi

# Copy the kit's models once for each threshold flavor
# The kit models RVT alone, and the flavors share their function. Flop outputs get a delay of
# 50 ps, since the netlist's clock tree and gates reach the flops a few zero-delay steps apart and a
# flop without delay would pass its new value straight on.
for vt in R L SL; do
  for file in "$source_dir"/asap7sc7p5t_*_RVT_*.v "$source_dir"/empty.v; do
    sed -e "s/_ASAP7_75t_R\([^A-Za-z0-9_]\)/_ASAP7_75t_${vt}\1/g" \
        -e 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.05 (\1, int_fwire_\2);/' "$file"
  done
done > "$output"

count=$(grep -c '^module ' "$output")
delayed=$(grep -c 'buf #0.05' "$output")
echo "scan: wrote $count cell models to $output, $delayed flop outputs delayed"
if [ "$delayed" -eq 0 ]; then
  echo "scan: no flop output was found to delay" >&2
  exit 1
fi
