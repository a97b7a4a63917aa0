# Correlation window lookup engine, top level
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Query port, from the adjacent neighbour
[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# Fill port, from the DMA farther off
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]

# Window port; window_ready is its only input
[[timing.port]]
name = "window_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.400]

# Scan ports, if timed in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate: one query per 11 cycles
[[goal]]
figure = "bench_query_interval_cycles"
max = 11.0

# Last window beat within 30 cycles of acceptance
[[goal]]
figure = "bench_window_latency_cycles"
max = 30.0

# Outline at RTL freeze: 361.80 um x 180.90 um
[[goal]]
figure = "die_area_um2"
max = 65449.7
