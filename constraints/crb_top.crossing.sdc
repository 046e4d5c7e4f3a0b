# Register port clock crossing

# The request and the acknowledge cross through two-flop synchronizers, and the address, data and
# read data they qualify are held until the far side has seen them. Bound every path between
# reg_clk and core_clk to one core cycle and drop hold, which asynchronous clocks cannot have.
set_max_delay -ignore_clock_latency $::env(CORE_PERIOD_PS) -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $::env(CORE_PERIOD_PS) -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
