# Crossings and resets

set crossing_bound $clk_period

# Bound every path between clk and apb_clk to one core period and drop its hold check. The crossings use
# two-stage synchronizers and data held stable until the acknowledge returns, so only the spread of the
# data against its request matters.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Bound each reset into its synchronizer by one period of its clock and drop hold there. The reset
# pins are asserted asynchronously, and the synchronizers release them on their own clock.
# rst_n also masks llr_valid at the port. That path keeps the port budgets for setup and hold, since a
# port timed for setup must be timed for hold as well.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay $apb_clk_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports apb_rst_n]
