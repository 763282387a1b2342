# Haiphong-MPT limits, 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# Twice the 48,000 placed cells of the estimate, as a ceiling
cells = 96000

# Slow corner SS is 0.63 V and 100 C; hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# 3% per rail at 1.25 times the virus power. Static drop is linear in the
# load current, so the bar at the virus power itself is 3 / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# Core clock, 1.2 GHz rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Register clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lookup responses
[[timing.port]]
name = ["lk*_rsp_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.45]

# Lookup and update requests, and their ready outputs
[[timing.port]]
name = ["lk*", "up*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lookup latency, request to data
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# Lookups never stall within the rates
[[goal]]
figure = "bench_lookup_stalls"
max = 0

# One lookup every two cycles on each port, sustained
[[goal]]
figure = "bench_lookup_rate_pct"
min = 50

# One update every four cycles on each port, sustained
[[goal]]
figure = "bench_update_rate_pct"
min = 25

# Outline fixed at RTL freeze: die 304.56 x 153.36 um from 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 46700
max = 46715
