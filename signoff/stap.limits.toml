kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling, twice the planned 31,000 placed cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3.0              # static drop per rail, the whole share of this level

[routing]
top_layer = "Metal5"

[timing]
max_delay_ns = 7.0             # crossings and asynchronous inputs, one clk period at 142 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.353              # 136 MHz base; the 142 MHz revision adds its own goal
uncertainty_ns = [0.05, 0.2206] # hold 50 ps, setup 3% of the base period

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

# one chirp of 512 bins every 4,096 cycles, sustained
[[goal]]
figure = "bench_chirp_cycles"
max = 4096

# outline fixed at RTL freeze: core 2,602 x 1,735 um for 53% of cells and macros with the ECO's 2%, die with its margins
[[goal]]
figure = "die_area_um2"
max = 4705000
