# Queenfish-HRE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# M8 and M9 carry the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each memory taken at 2.5 mW when active
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift clock, brought in on the three clock pins
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Clock and reset pins
[[timing.port]]
name = ["clk_*", "rst_*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# West: vector unit, abutting
[[timing.port]]
name = "site_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The result stream's ready comes from the same neighbour as the site stream
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# East: link controller, across a channel
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# North: AHB-Lite on clk_fab
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Scan ports in both modes, at 30% of their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Every other port during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one site every 6/L cycles on the sustained workload
[[goal]]
figure = "site_rate_pct"
value = "600.0 * bench_sites / (bench_lanes * bench_cycles)"
min = 97.0

# Memories: L lane banks, eight send FIFOs and the child buffer, with L at least 2
[[goal]]
figure = "macro_area_um2"
min = 3089.0

# Outline fixed at RTL freeze from 54% utilization: die 141.858 x 210.870 um
[[goal]]
figure = "die_area_um2"
max = 29914.0
