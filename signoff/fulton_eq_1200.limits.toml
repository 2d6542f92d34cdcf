# Fulton-EQ: the limits of the 1.2 GHz speed grade of the flat hard macro fulton_eq.
# Every limit is the specification's except the core clock, 1.2 GHz instead of 1.125 GHz, and the macro power that scales with it.

kind = "block"
kit = "asap7"

# Planned size: twice the estimated 52,000 cells (the size check allows 1.5 times this)
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each 256x256 bin buffer macro and the 256x64 twiddle seed macro: the specification's 3.0 and
# 1.0 mW at 1.125 GHz, scaled to 1.2 GHz at the same energy per access
[power]
macro_mw.fakeram7_256x256 = 3.2
macro_mw.fakeram_256x64 = 1.07

# Core clock at 1.2 GHz (the speed grade), APB clock at 200 MHz, both in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Antenna bins, west edge
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Weights from the adjacent weight-computation block, notch edge
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# LLRs to the decoder, south edge
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB register file, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port in the functional mode (scan ports, clocks, resets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput: a two-layer, 270-PRB symbol's IDFT and LLRs within one symbol period
[[goal]]
figure = "bench_symbol_cycles"
max = 40000

# Outline at RTL freeze: the L core that 54% starting utilization gives for the frozen netlist,
# 369.414 x 284.040 um less a 184.734 x 142.020 um notch, in a 371.574 x 286.200 um die
[[goal]]
figure = "die_area_um2"
min = 105800
max = 106400
