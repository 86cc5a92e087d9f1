# Beaune-PTR sign-off limits for the metal-only ECO on the release 1.2
# layout, the same as the block's.
kind = "block"
kit = "asap7"

# Planned size: about 37,000 placed instances with four converters, as
# corrected from the layout of release 1.1. This ceiling is twice that.
cells = 74000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input.
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "feed_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.080]

# Scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "feed_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

# Orders and configuration, from the adjacent host order queue
[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Accept/reject records, to the same neighbour
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Market data from the 25G MAC, on the feed clock
[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Egress text to the TCP engine across the die
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port during scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the bench's workload
[[goal]]
figure = "bench_converters"
min = 2
max = 4

[[goal]]
figure = "converter_cycles_per_order"
value = "bench_render_cycles_per_order * bench_converters"
max = 8.0

[[goal]]
figure = "bench_check_cycles_per_order"
max = 1.0

[[goal]]
figure = "bench_max_decision_cycles"
max = 7

# Outline, fixed at RTL freeze: a 1.6:1 core of 196.56 x 122.85 um at 48%
# utilization from the first synthesis, in a 198.72 x 125.01 um die
[[goal]]
figure = "die_area_um2"
min = 24830
max = 24855

[[goal]]
figure = "die_width_um"
min = 198.70
max = 198.74

[[goal]]
figure = "die_height_um"
min = 124.99
max = 125.03

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.595
max = 1.605
