# Lousada-VXU, the specification's limits for the level vxu_c, the two-thread slice in a shorter outline
kind = "block"
kit = "asap7"

# planned size about 38,000 placed cells, as the two-thread block; the ceiling allows for
# synthesis settings
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock: 1.0 GHz at SS, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# outline chosen at placement, clock tree and global route: the block's width and 332 core
# rows, a die of 160.92 x 91.8 um (14,772 um2), 15% below the block's die area
[[goal]]
figure = "die_area_um2"
max = 14780
