# Crossings and resets

set crossing_bound $clk_period

# Bound every path between clk and apb_clk to one core period and drop its hold check. The crossings use
# two-stage synchronizers and data held stable until the acknowledge returns, so only the spread of the
# data against its request matters.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Bound each reset by one period of its clock and drop its hold checks. The reset pins are asserted
# asynchronously, and the synchronizers release them on their own clock.
# rst_n also masks llr_valid and wgt_ready at their ports, so that no transfer completes with logic in
# reset. Only the assertion of rst_n travels these paths: at the release both registers are still held
# by the synchronized core reset, which lets go at the second clk edge. No bin is taken before edge 34,
# so llr_valid stays low, and wgt_ready stays low until the configuration has been replayed (interface
# document, Release timing; the bench fails on any LLR beat with no symbol expected, and on either
# output high just after rst_n falls). The paths are therefore bounded like the reset's other paths,
# from an arrival that no clock launches (fulton_eq_core_ports.sdc). Timed by the port budgets of clk,
# a feed-through from rst_n would have to fit between 340 ps in and 400 ps out at SS and still take
# 36 ps at FF for hold, which no chain of cells with an SS to FF delay ratio of about 3 can do.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $apb_clk_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
