# Deliberate test bug: slow one arc of the SS model by 50 ps

import re
import sys

path = "build/views/fulton_eq_func_ss.lib"
try:
    text = open(path).read()
except OSError:
    sys.exit(f"views_liberty_arc: no {path}")

# Add 50 ps to every cell delay of the first clock-to-output arc of llr_valid
pin = text.index('pin("llr_valid")')
start = text.index("timing_type : rising_edge;", pin)
end = text.index("timing()", start)
arc = text[start:end]


def slower(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 50:g}", match.group(2))
    return match.group(1) + values


changed = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)', slower, arc)
if changed == arc:
    sys.exit("views_liberty_arc: no cell delay found in the arc")
open(path, "w").write(text[:start] + changed + text[end:])
print("views_liberty_arc: llr_valid clock-to-output delays of the SS model raised by 50 ps")
