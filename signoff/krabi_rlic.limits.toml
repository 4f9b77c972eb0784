kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0

# periods by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.764

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 50.862

[[timing.clock]]
name = ["clk_core", "clk_fe"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.35]

# port budgets
[[timing.port]]
name = ["dm_*", "sym_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# lane throughput
[[goal]]
figure = "bench_lane_slot_cycles"
max = 16600

# outline at RTL freeze: 52% of the core with 0.9446 mm2 of cells and the ten
# memories, die 6,479.52 x 1,564.92 um
[[goal]]
figure = "die_area_um2"
max = 10140000
