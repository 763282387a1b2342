# Clock domain crossings and asynchronous resets

# Bound every path from clk to reg_clk to the core period and drop its hold check. The crossings are synchronized or qualified by a synchronized toggle, so only their skew needs a limit.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound every path from reg_clk to clk the same way, for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Give the raw resets an arrival at their ports, so that the bounds below have a path to time
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# Bound the raw core reset into its synchronizer and drop its hold check, since it is asynchronous to clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# Bound the raw register reset into its synchronizer the same way, since it is asynchronous to reg_clk.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $core_period
set_false_path -hold -from [get_ports reg_rst_n]
