# Lousada-VXU, 1.1 GHz speed grade: the specification's limits for the configuration vxu_1g1
# the block, outline, port budgets and clock-tree targets of the 1.0 GHz grade; only the main clock is faster
kind = "block"
kit = "asap7"

# planned size 38,000 placed cells, corrected from 48,000 after the first synthesis at
# the deepest working file; the ceiling allows for synthesis settings
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock: 1.1 GHz at SS, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# issue unit, west edge; issue_ready leaves on the west edge with completion
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# load-store unit across the core, south edge
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

# store data, north edge
[[timing.port]]
name = ["store_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# retry and completion, west edge
[[timing.port]]
name = ["retry_*", "complete_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# APB, west edge, 40% of its period
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan ports in both modes, every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# one operation, 16 result bytes, per cycle in the sustained workload
[[goal]]
figure = "bench_ops_per_1000_cycles"
min = 1000

# outline fixed at RTL freeze: 1.5:1, 48% utilization of the rows outside the macro channels
[[goal]]
figure = "die_area_um2"
max = 17400
