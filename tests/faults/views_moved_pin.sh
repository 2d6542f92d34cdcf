#!/bin/sh
# Deliberate test bug: move one weight pin of the abstract

# Shift wgt_data[0] down by one M4 pitch pair along the notch edge
lef=build/views/fulton_eq.lef
test -f $lef || { echo "views_moved_pin: no $lef"; exit 1; }
awk '
  /^  PIN wgt_data\[0\]$/ { inside = 1 }
  inside && /^ *RECT / { $3 = sprintf("%.3f", $3 - 0.096); $5 = sprintf("%.3f", $5 - 0.096); $0 = "        " $0; inside = 0; moved = 1 }
  { print }
  END { if (!moved) exit 1 }
' $lef > $lef.moved || { echo "views_moved_pin: wgt_data[0] not found"; exit 1; }
mv $lef.moved $lef
echo "views_moved_pin: moved wgt_data[0] by -0.096 um in y"
grep -A5 '^  PIN wgt_data\[0\]$' $lef | grep RECT
